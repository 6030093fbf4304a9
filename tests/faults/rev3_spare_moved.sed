# One spare of group s13 moved by a site (54 nm) in the revision 3 DEF
s/^\(    - spare_s13_buf_1 BUFx2_ASAP7_75t_SL + PLACED ( \)127872 104760\( ) FS ;\)$/\1127926 104760\2/
