#!/usr/bin/env python3
# Tracking rows with the model's correction
import sys
from pathlib import Path

root = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(root / "model"))
import twb_model as model

source = root / "tests/cases/tracking_vectors.txt"
target = Path(sys.argv[1])

# Read the vector rows
rows = []
for line in source.read_text().splitlines():
    if not line.strip() or line.startswith("#"):
        continue
    rows.append([int(word) for word in line.split()])

# Check each row against the model and append its correction
lines = []
j = 0
for row in rows:
    step, m, gd, gs, frame_log2, gain, d, s, f, h, j_before, m16, d_after, s_after, f_after, h_after = row
    if step == 0:
        j = 0
    assert j == j_before, f"row {len(lines)}: j {j_before}, expected {j}"
    new = model.tracking_update(d, s, f, h, m, m16, gd, gs, frame_log2, gain)
    assert new[:4] == (d_after, s_after, f_after, h_after), f"row {len(lines)} differs from the model"
    correction = model.correction(new[4], gd)
    lines.append(" ".join(str(value) for value in row + [correction]))
    j = (j + 1) % 16

target.write_text("\n".join(lines) + "\n")
print(f"tracking: {len(lines)} rows written to {target}")
