# ------------------------------------------------------------------------------
# slvt_heavy.def
# Ten cells, three of them SLVT, among taps and fill
# ------------------------------------------------------------------------------

# 3 of 10 cells is 30%, over the 28% limit. The SLVT decap and filler are
# not cells: counted, they would give 5 of 12.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pfe_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 2700 ) ;

COMPONENTS 14 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - u_inverter_1 INVx2_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - u_gate_0 NAND2x1_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
    - u_gate_1 NOR2x1_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - u_gate_2 AND2x2_ASAP7_75t_L + PLACED ( 5000 0 ) N ;
    - u_gate_3 OR2x2_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
    - u_buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 7000 0 ) N ;
    - u_buffer_1 BUFx4_ASAP7_75t_R + PLACED ( 8000 0 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 9000 0 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 12000 0 ) N ;
    - decap_0 DECAPx4_ASAP7_75t_SL + PLACED ( 15000 0 ) N ;
    - filler_0 FILLER_ASAP7_75t_SL + PLACED ( 17000 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 19000 0 ) N ;
END COMPONENTS

END DESIGN
