# ----------------------------------------------------------------------------
# spare_map.tcl  Spare cells and pins that release 1.3 connects
# ----------------------------------------------------------------------------
# An overflow label carries confidence 15. Each of label_data[37:34] loads
# its 1.2 value, or 1 on a pop of the overflow count:
#   next = old | (pop_request & list_count == 0)
# The old value is inverted and NANDed with the inverted pop, all in the
# back-end group next to the list and the pop logic. Nets of 1.2 are named
# as in its final database.

# Base nets
#   _23324_   pop_request, a pop of the truncated-row list or the count
#   _28023_   list_count == 0, so a pop takes the overflow count
#   _01730_   label_data[34] next value of 1.2, and _01729_, _01728_, _01727_
#             for bits 35, 36 and 37

# Used spare cells: cell, function, pins and their nets
set eco_spare_map {
    spare_back_end_4_nand2_0  "overflow pop, inverted"      {A _23324_  B _28023_  Y eco_overflow_pop_n}
    spare_back_end_4_inv_0    "bit 34 old value, inverted"  {A _01730_  Y eco_confidence_old_n_34}
    spare_back_end_4_nand2_1  "bit 34 next value"           {A eco_confidence_old_n_34  B eco_overflow_pop_n  Y eco_confidence_34}
    spare_back_end_4_inv_1    "bit 35 old value, inverted"  {A _01729_  Y eco_confidence_old_n_35}
    spare_back_end_4_nand2_2  "bit 35 next value"           {A eco_confidence_old_n_35  B eco_overflow_pop_n  Y eco_confidence_35}
    spare_back_end_4_inv_2    "bit 36 old value, inverted"  {A _01728_  Y eco_confidence_old_n_36}
    spare_back_end_4_nand2_3  "bit 36 next value"           {A eco_confidence_old_n_36  B eco_overflow_pop_n  Y eco_confidence_36}
    spare_back_end_4_inv4_0   "bit 37 old value, inverted"  {A _01727_  Y eco_confidence_old_n_37}
    spare_back_end_4_aoi21_0  "bit 37 next value, B1 tied"  {A1 eco_confidence_old_n_37  A2 eco_overflow_pop_n  Y eco_confidence_37}
}

# Pins of 1.2's cells moved to new nets: instance, pin, net
set eco_moved_pins {
    {label_data\[34\]_reg}  D  eco_confidence_34
    {label_data\[35\]_reg}  D  eco_confidence_35
    {label_data\[36\]_reg}  D  eco_confidence_36
    {label_data\[37\]_reg}  D  eco_confidence_37
}
