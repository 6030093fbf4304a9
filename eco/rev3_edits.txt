# ------------------------------------------------------------------------------
# rev3_edits.txt
# Revision 3 pin moves on the routed 1.0 GHz top
# ------------------------------------------------------------------------------
# instance                                 pin old net              new net
# OR of fail bits 4 to 7 and 12 to 17, group s14
spare_s14_nand2_1                          A   spare_s14_low        _02077_
spare_s14_nand2_1                          B   spare_s14_low        _02078_
spare_s14_nand2_1                          Y   -                    rev3_or_45
spare_s14_nand2_2                          A   spare_s14_low        _02079_
spare_s14_nand2_2                          B   spare_s14_low        _02080_
spare_s14_nand2_2                          Y   -                    rev3_or_67
spare_s14_nor2_1                           A   spare_s14_low        rev3_or_45
spare_s14_nor2_1                           B   spare_s14_low        rev3_or_67
spare_s14_nor2_1                           Y   -                    rev3_nor_4to7
spare_s14_oai21_1                          A1  spare_s14_low        _02085_
spare_s14_oai21_1                          B   spare_s14_low        _02086_
spare_s14_oai21_1                          Y   -                    rev3_or_1213
spare_s14_oai22_1                          A1  spare_s14_low        _02087_
spare_s14_oai22_1                          B1  spare_s14_low        _02088_
spare_s14_oai22_1                          Y   -                    rev3_or_1415
spare_s14_nor2_2                           A   spare_s14_low        rev3_or_1213
spare_s14_nor2_2                           B   spare_s14_low        rev3_or_1415
spare_s14_nor2_2                           Y   -                    rev3_nor_12to15
spare_s14_mux_1                            A1  spare_s14_low        _02089_
spare_s14_mux_1                            A2  spare_s14_low        _02090_
spare_s14_mux_1                            Y   -                    rev3_nor_1617
spare_s14_aoi21_1                          A1  spare_s14_low        rev3_nor_4to7
spare_s14_aoi21_1                          A2  spare_s14_low        rev3_nor_12to15
spare_s14_aoi21_1                          Y   -                    rev3_or_4to15
spare_s14_inv_1                            A   spare_s14_low        rev3_or_4to15
spare_s14_inv_1                            Y   -                    rev3_nor_4to15
spare_s14_aoi22_1                          A1  spare_s14_low        rev3_nor_4to15
spare_s14_aoi22_1                          A2  spare_s14_low        rev3_nor_1617
spare_s14_aoi22_1                          Y   -                    rev3_or_east

# OR of fail bits 0 to 3 and 8 to 11, the root and the capture term, group c10
spare_c10_nand2_1                          A   spare_c10_low        _02073_
spare_c10_nand2_1                          B   spare_c10_low        _02074_
spare_c10_nand2_1                          Y   -                    rev3_or_01
spare_c10_nand2_2                          A   spare_c10_low        _02075_
spare_c10_nand2_2                          B   spare_c10_low        _02076_
spare_c10_nand2_2                          Y   -                    rev3_or_23
spare_c10_nor2_1                           A   spare_c10_low        rev3_or_01
spare_c10_nor2_1                           B   spare_c10_low        rev3_or_23
spare_c10_nor2_1                           Y   -                    rev3_nor_0to3
spare_c10_oai21_1                          A1  spare_c10_low        _02081_
spare_c10_oai21_1                          B   spare_c10_low        _02082_
spare_c10_oai21_1                          Y   -                    rev3_or_89
spare_c10_oai22_1                          A1  spare_c10_low        _02083_
spare_c10_oai22_1                          B1  spare_c10_low        _02084_
spare_c10_oai22_1                          Y   -                    rev3_or_1011
spare_c10_nor2_2                           A   spare_c10_low        rev3_or_89
spare_c10_nor2_2                           B   spare_c10_low        rev3_or_1011
spare_c10_nor2_2                           Y   -                    rev3_nor_8to11
spare_c10_aoi21_1                          A1  spare_c10_low        rev3_nor_0to3
spare_c10_aoi21_1                          A2  spare_c10_low        rev3_nor_8to11
spare_c10_aoi21_1                          Y   -                    rev3_or_west
spare_c10_inv_1                            A   spare_c10_low        rev3_or_west
spare_c10_inv_1                            Y   -                    rev3_nor_west
spare_c10_inv_2                            A   spare_c10_low        rev3_or_east
spare_c10_inv_2                            Y   -                    rev3_nor_east
spare_c10_aoi22_1                          A1  spare_c10_low        rev3_nor_west
spare_c10_aoi22_1                          A2  spare_c10_low        rev3_nor_east
spare_c10_aoi22_1                          Y   -                    rev3_any_fail
spare_c10_mux_1                            A1  spare_c10_low        _08425_
spare_c10_mux_1                            A2  spare_c10_low        rev3_any_fail
spare_c10_mux_1                            B1  spare_c10_low        _08434_
spare_c10_mux_1                            B2  spare_c10_low        _08434_
spare_c10_mux_1                            Y   -                    rev3_capture_20

# Bits 19 and 20 of the data shift register
_15379_                                    A2  _08480_              _08485_
_15382_                                    A1  _08427_              _08433_
_15382_                                    A2  _08481_              _08480_
_15385_                                    B1  _08485_              _08481_
_15385_                                    B2  _08486_              _08427_
_15385_                                    C   _08434_              rev3_capture_20

# Revision fields
u_ring.u_revision.g_bit[0].g_tie.u_tie     L   u_ring.revision[0]   -
spare_revision_ring_0                      H   -                    u_ring.revision[0]
u_tap.u_revision.g_bit[0].g_tie.u_tie      L   u_tap.version[0]     -
spare_revision_tap_0                       H   -                    u_tap.version[0]
