# Read-back top

# Take the block's constraints for the chip as they stand, since the top's ports carry the block's names
source $::handoff_dir/twb_func.sdc
