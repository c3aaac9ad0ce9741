# RELEASE 1.2
# Names are those of release 1.1's routed netlist. The cones of the
# changed registers in the patch report show where each net comes from.

# CREDIT COUNT HELD AT EIGHT
# The credit adder reads credit_port's complement from its register's QN.
# It now reads the complement of the credit taken,
#   ~credit_taken = ~credit_port | credits[3]
set group [choose_group {u_sequencer.credits[3]$_DFF_P_} {inv or2}]
gate $group inv credit_full [list A [pin_net {u_sequencer.credits[3]$_DFF_P_} QN SDFH*]]
gate $group or2 credit_refused [list \
    A [pin_net {u_sequencer.credit_port$_SDFF_PP0_} QN SDFH*] \
    B credit_full]
move [pin_net {u_sequencer.credit_port$_SDFF_PP0_} QN] credit_refused \
    [lmap bit {0 1 2 3} {string cat "u_sequencer.credits\[$bit\]\$_DFF_P_"}] {u_sequencer.read_valid$_DFF_P_}

# REVISION REGISTER
# A read of address 5 returns 0x0102, so bits 1 and 8 of the response are
# set where release 1.1 returned 0:
#   out_data[b] <= out_data_next[b] | (read & address == 5 & ~resetting)
# The response mux of bit 1 gives the read decode's complement (without
# the reset) and ~resetting; the address is ring_in_data[28:25].
set group [choose_group {u_ring_node.out_data[1]$_DFF_P_} {nor2 nor2 nand2 and2 ao22 aoi22 inv}]
set response [driver {u_ring_node.out_data[1]$_DFF_P_}]
set not_read [pin_net $response A2 AO32*]
set not_resetting [pin_net $response A1 AO32*]
lassign [lmap bit {25 26 27 28} {port_net "ring_in_data\[$bit\]"}] a0 a1 a2 a3

gate $group nor2 revision_low [list A $a1 B $a3]
gate $group nand2 revision_high [list A $a0 B $a2]
gate $group nor2 revision_read [list A revision_high B $not_read]
gate $group and2 revision_select [list A revision_low B revision_read]

set next [pin_net {u_ring_node.out_data[8]$_DFF_P_} D]
gate $group ao22 revision_bit8 [list A1 $next A2 $next B1 revision_select B2 $not_resetting]
drive {u_ring_node.out_data[8]$_DFF_P_} revision_bit8

set next [pin_net {u_ring_node.out_data[1]$_DFF_P_} D]
gate $group aoi22 revision_bit1_n [list A1 $next A2 $next B1 revision_select B2 $not_resetting]
gate $group inv revision_bit1 [list A revision_bit1_n]
drive {u_ring_node.out_data[1]$_DFF_P_} revision_bit1
