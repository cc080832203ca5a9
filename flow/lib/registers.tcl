# arrays as flip-flops
# mapped here so that each word keeps its name, since synthesis widens an array written all at once into one long word
memory_collect
memory_map

# registers kept apart
# equal registers, such as the groups' copies of the broadcast rows, would be merged and leave the RTL's copies
# without a partner in the register comparison; unread registers still go at the floorplan
setattr -set keep 1 {t:$*ff*}
