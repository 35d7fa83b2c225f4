# ----------------------------------------------------------------------------
# spare_map.tcl  Spare cells and pins that release 1.3 connects
# ----------------------------------------------------------------------------
# Each of label_data[37:34] loads 1 on a pop of the overflow count, and its
# 1.2 value otherwise. The pop is decoded in back-end group 4, beside the
# list logic. Bits 35 to 37 keep their 1.2 next-state gate, an o21ai whose
# output is 1 when both A inputs are 0: its A1 (the register's inverted
# value) and A2 (the load) are masked by the pop, so no new gate lies on the
# register's critical path. Bit 34's A2 comes on a net that reaches Metal4,
# so its next value is ORed with the pop and driven back by the group's 4x
# inverter. Tie nets that reach Metal4 (aoi21 and oai21 of group 4) are left
# alone, so that no upper mask changes.

# Base nets, named as in 1.2's final database
#   _23324_   pop_request, a pop of the truncated-row list or the count
#   _28023_   list_count == 0, so a pop takes the overflow count
#   net8427   the label register's load, buffered, at bits 24 to 37
#   net10982  label_data[35], and net10983, net10984 for bits 36 and 37
#   _01730_   label_data[34] next value of 1.2

# Used spare cells: cell, function, pins and their nets
set eco_spare_map {
    spare_back_end_4_nand2_0  "overflow pop, inverted"            {A _23324_  B _28023_  Y eco_overflow_pop_n}
    spare_back_end_4_inv_0    "overflow pop"                      {A eco_overflow_pop_n  Y eco_overflow_pop}
    spare_back_end_4_nand2_3  "load masked by the pop, inverted"  {A net8427  B eco_overflow_pop_n  Y eco_load_masked_n}
    spare_back_end_4_inv_2    "load masked by the pop"            {A eco_load_masked_n  Y eco_load_masked}
    spare_back_end_4_nor2_1   "bit 35 inverted value, masked"     {A net10982  B eco_overflow_pop  Y eco_value_n_35}
    spare_back_end_4_nor2_2   "bit 36 inverted value, masked"     {A net10983  B eco_overflow_pop  Y eco_value_n_36}
    spare_back_end_4_nor2_0   "bit 37 inverted value, masked"     {A net10984  B eco_overflow_pop  Y eco_value_n_37}
    spare_back_end_4_nor2_3   "bit 34 next value, inverted"       {A _01730_  B eco_overflow_pop  Y eco_confidence_n_34}
    spare_back_end_4_inv4_0   "bit 34 next value"                 {A eco_confidence_n_34  Y eco_confidence_34}
}

# Pins of 1.2's cells moved to new nets: instance, pin, net
set eco_moved_pins {
    _62189_                 A1  eco_value_n_35
    _62189_                 A2  eco_load_masked
    _62186_                 A1  eco_value_n_36
    _62186_                 A2  eco_load_masked
    _62183_                 A1  eco_value_n_37
    _62183_                 A2  eco_load_masked
    {label_data\[34\]_reg}  D   eco_confidence_34
}
