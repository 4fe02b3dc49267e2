# Layout of xdn with its memories left out
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xdn ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100800 75600 ) ;
COMPONENTS 7 ;
    - u_reset_sync/tie sg13g2_tiehi + PLACED ( 20160 7560 ) N ;
    - u_reset_sync/stage1_q sg13g2_dfrbpq_1 + PLACED ( 24960 7560 ) N ;
    - u_reset_sync/stage2_q sg13g2_dfrbpq_1 + PLACED ( 40320 7560 ) N ;
    - u_reset_sync/select sg13g2_mux2_1 + PLACED ( 55680 7560 ) N ;
    - input_q sg13g2_sdfrbpq_1 + PLACED ( 20160 30240 ) N ;
    - output_q sg13g2_sdfrbpq_1 + PLACED ( 40320 30240 ) N ;
    - ready_buffer sg13g2_buf_1 + PLACED ( 60480 30240 ) N ;
END COMPONENTS
PINS 16 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL ;
    - s_axis_tuser + NET s_axis_tuser + DIRECTION INPUT + USE SIGNAL ;
    - s_axis_tlast + NET s_axis_tlast + DIRECTION INPUT + USE SIGNAL ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL ;
    - s_axis_tready + NET s_axis_tready + DIRECTION OUTPUT + USE SIGNAL ;
    - m_axis_tdata[0] + NET m_axis_tdata[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - m_axis_tuser + NET m_axis_tuser + DIRECTION OUTPUT + USE SIGNAL ;
    - m_axis_tlast + NET m_axis_tlast + DIRECTION OUTPUT + USE SIGNAL ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL ;
    - m_axis_tready + NET m_axis_tready + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 21 ;
    - clk ( PIN clk ) ( u_reset_sync/stage1_q CLK ) ( u_reset_sync/stage2_q CLK ) ( input_q CLK ) ( output_q CLK ) ;
    - rst_n ( PIN rst_n ) ( u_reset_sync/stage1_q RESET_B ) ( u_reset_sync/stage2_q RESET_B ) ( u_reset_sync/select A1 ) ;
    - test_mode ( PIN test_mode ) ( u_reset_sync/select S ) ;
    - scan_en ( PIN scan_en ) ( input_q SCE ) ( output_q SCE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( input_q SCD ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( output_q Q ) ;
    - s_axis_tdata[0] ( PIN s_axis_tdata[0] ) ;
    - s_axis_tuser ( PIN s_axis_tuser ) ;
    - s_axis_tlast ( PIN s_axis_tlast ) ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) ( input_q D ) ;
    - s_axis_tready ( PIN s_axis_tready ) ( ready_buffer X ) ;
    - m_axis_tdata[0] ( PIN m_axis_tdata[0] ) ;
    - m_axis_tuser ( PIN m_axis_tuser ) ;
    - m_axis_tlast ( PIN m_axis_tlast ) ;
    - m_axis_tvalid ( PIN m_axis_tvalid ) ;
    - m_axis_tready ( PIN m_axis_tready ) ( ready_buffer A ) ;
    - high ( u_reset_sync/tie L_HI ) ( u_reset_sync/stage1_q D ) ;
    - first ( u_reset_sync/stage1_q Q ) ( u_reset_sync/stage2_q D ) ;
    - synchronized ( u_reset_sync/stage2_q Q ) ( u_reset_sync/select A0 ) ;
    - core_rst_n ( u_reset_sync/select X ) ( input_q RESET_B ) ( output_q RESET_B ) ;
    - valid ( input_q Q ) ( output_q D ) ( output_q SCD ) ;
END NETS
END DESIGN
