source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl
source $::env(PROJECT_DIR)/flow/scripts/eco1_edits.tcl

# both-zero term from the exponents alone
# in release 1.1 the depth compare's both-zero term is a NOR3 of the exponent detect (_164_, low
# when both exponent fields are zero) and the two mantissa detects (_152_ texel, _159_ reference).
# _468_ drives the term to the less-than side and _508_ its complement to the equal side. ECO 1
# drops the mantissa terms, so an inverter of the exponent detect takes _468_'s place, and
# _508_'s one load reads the exponent detect itself. the mantissa detects keep their other loads,
# the NaN detects among them.
set compare u_depth_filter/u_compare
expect_cell $compare/_468_ NOR3x1_ASAP7_75t_R {A _152_ B _159_ C _164_ Y _165_}
expect_cell $compare/_508_ OR3x1_ASAP7_75t_SL {A _152_ B _159_ C _164_ Y _205_}
expect_cell $compare/_538_ AOI21x1_ASAP7_75t_L {A1 _205_}

set place [cell_place $compare/_468_]
remove_cell $compare/_468_
remove_cell $compare/_508_
move_pin $compare/_538_ A1 $compare/_164_
remove_net $compare/_205_
add_cell $compare/eco1_both_zero INVx1_ASAP7_75t_R {A _164_ Y _165_} $place

# the two cells leave a gap of 14 sites beside the inverter
fill_gaps
write_eco_db
