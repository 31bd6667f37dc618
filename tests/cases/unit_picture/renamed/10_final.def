# Bad case of the unit picture: the engine renamed u_core_engine, so the
# prefixes of the engine and the solver match no cell.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN seam_aligner ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 26784 4590 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 416 BY 1 STEP 54 0 ;
COMPONENTS 37 ;
    - u_receiver\/in_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - _000001_ INVx1_ASAP7_75t_L + PLACED ( 3240 2160 ) N ;
    - u_row_filter\/tail_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 3456 2160 ) N ;
    - _000002_ INVx1_ASAP7_75t_L + PLACED ( 4536 2160 ) N ;
    - u_builder\/row_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 4752 2160 ) N ;
    - _000003_ INVx1_ASAP7_75t_L + PLACED ( 5832 2160 ) N ;
    - u_core_engine\/line_number_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 6048 2160 ) N ;
    - _000004_ INVx1_ASAP7_75t_L + PLACED ( 7128 2160 ) N ;
    - u_core_engine\/u_solver\/sum_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 7344 2160 ) N ;
    - _000005_ INVx1_ASAP7_75t_L + PLACED ( 8424 2160 ) N ;
    - g_seam\[0\].u_slice\/ref_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 2160 ) N ;
    - _000006_ INVx1_ASAP7_75t_L + PLACED ( 9720 2160 ) N ;
    - g_seam\[1\].u_slice\/ref_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 9936 2160 ) N ;
    - _000007_ INVx1_ASAP7_75t_L + PLACED ( 11016 2160 ) N ;
    - g_seam\[2\].u_slice\/ref_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 11232 2160 ) N ;
    - _000008_ INVx1_ASAP7_75t_L + PLACED ( 12312 2160 ) N ;
    - g_seam\[3\].u_slice\/ref_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 12528 2160 ) N ;
    - _000009_ INVx1_ASAP7_75t_L + PLACED ( 13608 2160 ) N ;
    - g_seam\[4\].u_slice\/ref_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 13824 2160 ) N ;
    - _000010_ INVx1_ASAP7_75t_L + PLACED ( 14904 2160 ) N ;
    - u_blend\/gain_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 15120 2160 ) N ;
    - _000011_ INVx1_ASAP7_75t_L + PLACED ( 16200 2160 ) N ;
    - u_blend\/u_output_fifo\/beat_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 16416 2160 ) N ;
    - _000012_ INVx1_ASAP7_75t_L + PLACED ( 17496 2160 ) N ;
    - u_apb\/prdata_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 17712 2160 ) N ;
    - _000013_ INVx1_ASAP7_75t_L + PLACED ( 18792 2160 ) N ;
    - u_regs\/ack_q$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 19008 2160 ) N ;
    - _000014_ INVx1_ASAP7_75t_L + PLACED ( 20088 2160 ) N ;
    - u_bist\/step_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 20304 2160 ) N ;
    - _000015_ INVx1_ASAP7_75t_L + PLACED ( 21384 2160 ) N ;
    - u_core_reset\/stage1_q$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 21600 2160 ) N ;
    - _000016_ INVx1_ASAP7_75t_L + PLACED ( 22680 2160 ) N ;
    - u_apb_reset\/stage1_q$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 22896 2160 ) N ;
    - _000017_ INVx1_ASAP7_75t_L + PLACED ( 23976 2160 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 24192 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + PLACED ( 24462 2160 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 24570 2160 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 200 )
        + PLACED ( 10000 0 ) N ;
END PINS
NETS 35 ;
    - _n1_ ( _000001_ Y ) ( u_receiver\/in_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _q1_ ( u_receiver\/in_q\[0\]$_DFF_P_ QN ) ( _000002_ A ) + USE SIGNAL
      + ROUTED M2 ( 3060 2295 ) ( * 2300 ) ;
    - _n2_ ( _000002_ Y ) ( u_row_filter\/tail_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _q2_ ( u_row_filter\/tail_q\[0\]$_DFF_P_ QN ) ( _000003_ A ) + USE SIGNAL
      + ROUTED M2 ( 4356 2295 ) ( * 2300 ) ;
    - _n3_ ( _000003_ Y ) ( u_builder\/row_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _q3_ ( u_builder\/row_q\[0\]$_DFF_P_ QN ) ( _000004_ A ) + USE SIGNAL
      + ROUTED M2 ( 5652 2295 ) ( * 2300 ) ;
    - _n4_ ( _000004_ Y ) ( u_core_engine\/line_number_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _q4_ ( u_core_engine\/line_number_q\[0\]$_DFF_P_ QN ) ( _000005_ A ) + USE SIGNAL
      + ROUTED M2 ( 6948 2295 ) ( * 2300 ) ;
    - _n5_ ( _000005_ Y ) ( u_core_engine\/u_solver\/sum_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _q5_ ( u_core_engine\/u_solver\/sum_q\[0\]$_DFF_P_ QN ) ( _000006_ A ) + USE SIGNAL
      + ROUTED M2 ( 8244 2295 ) ( * 2300 ) ;
    - _n6_ ( _000006_ Y ) ( g_seam\[0\].u_slice\/ref_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _q6_ ( g_seam\[0\].u_slice\/ref_q\[0\]$_DFF_P_ QN ) ( _000007_ A ) + USE SIGNAL
      + ROUTED M2 ( 9540 2295 ) ( * 2300 ) ;
    - _n7_ ( _000007_ Y ) ( g_seam\[1\].u_slice\/ref_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _q7_ ( g_seam\[1\].u_slice\/ref_q\[0\]$_DFF_P_ QN ) ( _000008_ A ) + USE SIGNAL
      + ROUTED M2 ( 10836 2295 ) ( * 2300 ) ;
    - _n8_ ( _000008_ Y ) ( g_seam\[2\].u_slice\/ref_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _q8_ ( g_seam\[2\].u_slice\/ref_q\[0\]$_DFF_P_ QN ) ( _000009_ A ) + USE SIGNAL
      + ROUTED M2 ( 12132 2295 ) ( * 2300 ) ;
    - _n9_ ( _000009_ Y ) ( g_seam\[3\].u_slice\/ref_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _q9_ ( g_seam\[3\].u_slice\/ref_q\[0\]$_DFF_P_ QN ) ( _000010_ A ) + USE SIGNAL
      + ROUTED M2 ( 13428 2295 ) ( * 2300 ) ;
    - _n10_ ( _000010_ Y ) ( g_seam\[4\].u_slice\/ref_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _q10_ ( g_seam\[4\].u_slice\/ref_q\[0\]$_DFF_P_ QN ) ( _000011_ A ) + USE SIGNAL
      + ROUTED M2 ( 14724 2295 ) ( * 2300 ) ;
    - _n11_ ( _000011_ Y ) ( u_blend\/gain_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _q11_ ( u_blend\/gain_q\[0\]$_DFF_P_ QN ) ( _000012_ A ) + USE SIGNAL
      + ROUTED M2 ( 16020 2295 ) ( * 2300 ) ;
    - _n12_ ( _000012_ Y ) ( u_blend\/u_output_fifo\/beat_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _q12_ ( u_blend\/u_output_fifo\/beat_q\[0\]$_DFF_P_ QN ) ( _000013_ A ) + USE SIGNAL
      + ROUTED M2 ( 17316 2295 ) ( * 2300 ) ;
    - _n13_ ( _000013_ Y ) ( u_apb\/prdata_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _q13_ ( u_apb\/prdata_q\[0\]$_DFF_P_ QN ) ( _000014_ A ) + USE SIGNAL
      + ROUTED M2 ( 18612 2295 ) ( * 2300 ) ;
    - _n14_ ( _000014_ Y ) ( u_regs\/ack_q$_DFF_P_ D ) + USE SIGNAL ;
    - _q14_ ( u_regs\/ack_q$_DFF_P_ QN ) ( _000015_ A ) + USE SIGNAL
      + ROUTED M2 ( 19908 2295 ) ( * 2300 ) ;
    - _n15_ ( _000015_ Y ) ( u_bist\/step_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _q15_ ( u_bist\/step_q\[0\]$_DFF_P_ QN ) ( _000016_ A ) + USE SIGNAL
      + ROUTED M2 ( 21204 2295 ) ( * 2300 ) ;
    - _n16_ ( _000016_ Y ) ( u_core_reset\/stage1_q$_DFF_P_ D ) + USE SIGNAL ;
    - _q16_ ( u_core_reset\/stage1_q$_DFF_P_ QN ) ( _000017_ A ) + USE SIGNAL
      + ROUTED M2 ( 22500 2295 ) ( * 2300 ) ;
    - _n17_ ( _000017_ Y ) ( u_apb_reset\/stage1_q$_DFF_P_ D ) + USE SIGNAL ;
    - _q17_ ( u_apb_reset\/stage1_q$_DFF_P_ QN ) ( hold1 A ) + USE SIGNAL
      + ROUTED M2 ( 23796 2295 ) ( * 2300 ) ;
    - clk ( PIN clk ) ( u_receiver\/in_q\[0\]$_DFF_P_ CLK ) ( u_row_filter\/tail_q\[0\]$_DFF_P_ CLK ) ( u_builder\/row_q\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
END NETS
END DESIGN
