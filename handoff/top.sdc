# Read-back top

# Take the block's constraints for the chip in the session's mode as they stand, since the top's ports
# carry the block's names
source $::handoff_dir/twb_$::mode.sdc
