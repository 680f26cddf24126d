# Release 1.3 on release 1.2's layout: CLEAR_FULL on the hold term of u_core.u_parser.stat_full, and
# version 3 in the revision field. Names are those of release 1.2's final netlist.
#
#   spare INSTANCE                  a spare cell that the change takes
#   net NAME                        a net that the change adds
#   pin INSTANCE PIN FROM TO        the pin leaves net FROM for net TO ('-' for none)
#
# In the base, _09709_ is NOT config_act (packet state CONFIG value, take and the address check) and
# net7570 is NOT byte_data[3], both beside the CONFIG decode. B2 of _74634_ is the flag's hold term.

# clear_full = NOR(NOT config_act, NOT byte_data[3]), in the cluster beside the decode
spare spare_x2y4_nor2_1
net u_core.u_parser.clear_full
pin spare_x2y4_nor2_1 A spare_x2y4_lo_0 _09709_
pin spare_x2y4_nor2_1 B spare_x2y4_lo_0 net7570
pin spare_x2y4_nor2_1 Y - u_core.u_parser.clear_full

# the strong buffer of the same cluster drives the leg of more than one lattice pitch to the flag
spare spare_x2y4_buf
net u_core.u_parser.clear_full_far
pin spare_x2y4_buf A spare_x2y4_lo_2 u_core.u_parser.clear_full
pin spare_x2y4_buf X - u_core.u_parser.clear_full_far

# hold term = stat_full AND NOT clear_full, in the cluster beside the flag (A1 stays tied low)
spare spare_x3y4_mux2
net u_core.u_parser.stat_full_hold
pin spare_x3y4_mux2 A0 spare_x3y4_lo_1 u_core.u_parser.stat_full
pin spare_x3y4_mux2 S spare_x3y4_lo_1 u_core.u_parser.clear_full_far
pin spare_x3y4_mux2 X - u_core.u_parser.stat_full_hold
pin _74634_ B2 u_core.u_parser.stat_full u_core.u_parser.stat_full_hold

# version 3: bit 0 of the revision field moves from its tie-low to its tie-high cell
pin u_core.u_tap.u_revision.g_bit[0].u_low L_LO _30231_ _37729_
pin u_core.u_tap.u_revision.g_bit[0].u_high L_HI _37729_ _30231_
