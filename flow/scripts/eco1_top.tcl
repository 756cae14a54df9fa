source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl
source $::env(PROJECT_DIR)/flow/scripts/eco1_edits.tcl

# revision 0x02 in the identifier
# ID is the only register whose read value has a constant bit 1:0, so the read data's bits 1:0
# change exactly in the cycle that loads ID: an access that is no write, at address 0. in release
# 1.1 _0918_ is high unless such an access reads an address below 8 (write, no access, or address
# bits 11:3 not zero), and _0924_ is address bits 2:0 not zero, so their NOR is the ID load. bit 0
# is cleared and bit 1 set in that cycle, after the register file's own read multiplexer.
set registers u_register_file
expect_cell $registers/_2747_ OR4x1_ASAP7_75t_SL {Y _0918_}
expect_cell $registers/_2753_ OR3x1_ASAP7_75t_SL {Y _0924_}
expect_cell $registers/_3371_ OAI21x1_ASAP7_75t_SL {Y _0478_}
expect_cell $registers/_3342_ OAI21x1_ASAP7_75t_SL {Y _0477_}
set bit0 [register_on $registers/_0478_]
set bit1 [register_on $registers/_0477_]

add_net $registers/eco1_id_read
add_net $registers/eco1_rdata_next0
add_net $registers/eco1_rdata_next1
move_pin $bit0 D $registers/eco1_rdata_next0
move_pin $bit1 D $registers/eco1_rdata_next1
place_in_fill $registers/eco1_id_decode NOR2x1_ASAP7_75t_R {A _0918_ B _0924_ Y eco1_id_read}
place_in_fill $registers/eco1_rdata_bit0 OA21x2_ASAP7_75t_R {A1 _0918_ A2 _0924_ B _0478_ Y eco1_rdata_next0}
place_in_fill $registers/eco1_rdata_bit1 OR2x2_ASAP7_75t_R {A _0477_ B eco1_id_read Y eco1_rdata_next1}

fill_gaps
write_eco_db
