Clock gates that synthesis would not infer
==========================================

The plan has synthesis infer leaf clock gates on register banks. On the
full block it inferred none. Its report counted no clock gates and no
gated bits for the module ``twb``, and four bits whose enable was late or
untimed (the line is kept in tools/, log excerpts).

The register file alone, with its clock straight from a port, got 528
gates. Small test designs narrowed the cause down: a register behind the
clock mux, or behind an instantiated root gate, still got its gate, but
one whose asynchronous reset comes from ``reset_sync`` (whose output is
``test_mode ? rst_in_n : stage2``) got none, with or without case
analysis on ``test_mode`` and ``set_reset_inputs``. Every register of the
block has such a reset.

The fix is in the RTL: the register file's groups (49 gates) and each
elastic-buffer entry (64 gates) now have an instantiated ``clock_gate``
with SCE on ``scan_en``. With every carrier off and only skip words on
the lanes, these were the banks that still saw the clock. Every gate,
leaf and root, stands open while its reset is asserted, because a flop
behind a closed gate saw neither a clock edge nor a reset edge in
two-state simulation (the bench's idle run read ``LOOP_GAIN`` as zero).

The register file's flops still keep their load multiplexers, so the
gates save clock power only. The idle-to-full power ratio is not
measured yet.
