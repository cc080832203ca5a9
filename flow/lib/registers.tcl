# arrays as flip-flops
# mapped here so that each word keeps its name, since synthesis widens an array written all at once into one long word
memory_collect
memory_map

# registers kept apart
# equal registers, such as the groups' copies of the broadcast rows, would be merged and leave the RTL's copies
# without a partner in the register comparison; unread registers still go at the floorplan
setattr -set keep 1 {t:$*ff*}

# units kept whole until mapping
# their cells are named after the unit once the netlist is flattened (flow/lib/synth.tcl), so that area and power
# add up by unit from the netlist
foreach unit {u_reset_core u_reset_reg u_regs u_pix_in u_win_write u_search u_vec_post u_comp u_pix_out u_stall
              u_luma_prev_even u_luma_prev_odd u_luma_next_even u_luma_next_odd u_chroma_prev u_chroma_next u_vectors} {
    setattr -mod -set keep_hierarchy 1 "*\$memc.$unit"
}
