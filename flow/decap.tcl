# decap in the rows' gaps, before detailed routing; placed after routing, the kit's decap cells break M1.b.
# filler_placement stops on a gap that its masters cannot fill exactly, so the one- and two-site fillers close the
# gaps that no decap fits. Decap and fillers are spacer cells, so remove_fillers takes them out too: antenna diodes
# and every other late cell go in before this, and an ECO round places them again.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_supplies
