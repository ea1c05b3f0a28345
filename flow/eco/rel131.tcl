# Release 1.3.1 on the 1.3 base: writes to read-only registers answer with
# apb_pslverr, and the metal revision reads 1. Net names are those of the
# routed 1.3 base, found with scripts/find_nets.py on its netlist.
#
# The error flop's next state becomes write_error | read_only_write. The two
# terms never hold together, since write_error needs a CTRL address, so an
# XOR of them serves as the OR. read_only_write is respond & pwrite & one of
# the four read-only addresses, built from the read mux's address products.

# Address products of the base
set not_address_3_0 _25017_
set not_address_7_5 _25022_
set not_address_11_8 _25019_
set id_or_revision _27460_
set not_status _27496_
set not_respond _26888_
set address_4 @input1864/X
set write @input1884/X
set error_flop {u_control.u_apb_regs.apb_pslverr$_DFF_PN0_}

# CYCLES select, !(address 11:5 and 3:0 zero, address 4 set) inverted twice
use_spare spare_29_nand2_0 [list A $not_address_3_0 B $address_4 Y eco_cycles_high_n]
use_spare spare_25_nand2_0 [list A $not_address_7_5 B $not_address_11_8 Y eco_cycles_low_n]
use_spare spare_29_nor2_0 {A eco_cycles_high_n B eco_cycles_low_n Y eco_cycles}

# Any read-only register
use_spare spare_25_nor2_0 [list A $id_or_revision B eco_cycles Y eco_not_id_revision_cycles]
use_spare spare_29_a21oi_0 [list A1 eco_not_id_revision_cycles A2 $not_status Y eco_read_only]

# A write access to it
use_spare spare_29_inv_0 [list A $write Y eco_not_write]
use_spare spare_29_mux2_0 {A1 eco_not_write S eco_read_only X eco_not_read_only_write_data}
use_spare spare_25_a21oi_0 [list A1 $not_respond A2 spare_25_tiehi_net_0 B1 eco_not_read_only_write_data Y eco_read_only_write]

# Error flop
use_spare spare_29_xor2_0 [list A @$error_flop/D B eco_read_only_write X eco_write_error]
move_pin $error_flop D eco_write_error

# Metal revision 1
set_revision_bit 0 1
