VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gully_stag ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 23 ;
    - clkbuf_0_clk BUFx24_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;
    - u_gate_tag.u_icg ICGx2_ASAP7_75t_L + PLACED ( 2000 1000 ) N ;
    - u_gate_snoop.u_icg ICGx2_ASAP7_75t_L + PLACED ( 3000 1000 ) N ;
    - u_gate_victim.u_icg ICGx2_ASAP7_75t_L + PLACED ( 4000 1000 ) N ;
    - u_gate_tracker.u_icg ICGx2_ASAP7_75t_L + PLACED ( 5000 1000 ) N ;
    - u_gate_recall.u_icg ICGx2_ASAP7_75t_L + PLACED ( 6000 1000 ) N ;
    - u_gate_csr.u_icg ICGx2_ASAP7_75t_L + PLACED ( 7000 1000 ) N ;
    - clkbuf_1 BUFx12f_ASAP7_75t_L + PLACED ( 2000 2000 ) N ;
    - clockgate$_1 ICGx1_ASAP7_75t_L + PLACED ( 2000 3000 ) N ;
    - clkbuf_2 BUFx24_ASAP7_75t_L + PLACED ( 2000 4000 ) N ;
    - clkbuf_3 BUFx8_ASAP7_75t_L + PLACED ( 3000 4000 ) N ;
    - u_tag_side_i.data_q\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 2000 5000 ) N ;
    - u_tag_side_i.data_q\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 2000 6000 ) N ;
    - u_tag_side_i.age_q\[0\]\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3000 5000 ) N ;
    - u_tag_side_i.age_q\[0\]\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3000 6000 ) N ;
    - _101_ AND2x2_ASAP7_75t_L + PLACED ( 4000 5000 ) N ;
    - hold1 HB1xp67_ASAP7_75t_L + PLACED ( 4000 6000 ) N ;
    - _102_ XOR2x2_ASAP7_75t_L + PLACED ( 5000 5000 ) N ;
    - hold2 HB1xp67_ASAP7_75t_L + PLACED ( 5000 6000 ) N ;
    - _103_ BUFx2_ASAP7_75t_L + PLACED ( 6000 5000 ) N ;
    - clkbuf_0_clk_cfg BUFx8_ASAP7_75t_L + PLACED ( 8000 1000 ) N ;
    - u_cfg_port.state_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 8000 2000 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_L + PLACED ( 9000 9000 ) N ;
END COMPONENTS
PINS 10 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - clk_cfg + NET clk_cfg + DIRECTION INPUT + USE CLOCK ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
    - en_data + NET en_data + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL ;
    - age_in + NET age_in + DIRECTION INPUT + USE SIGNAL ;
    - cfg_in + NET cfg_in + DIRECTION INPUT + USE SIGNAL ;
    - q_out + NET q_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 30 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED M4 ( 0 1000 ) ( 1000 * ) ;
    - clk_root ( clkbuf_0_clk Y ) ( u_gate_tag.u_icg CLK ) ( u_gate_snoop.u_icg CLK ) ( u_gate_victim.u_icg CLK )
      ( u_gate_tracker.u_icg CLK ) ( u_gate_recall.u_icg CLK ) ( u_gate_csr.u_icg CLK ) + USE CLOCK
      + ROUTED M5 ( 1000 1000 ) ( 7000 * ) ;
    - enable ( PIN enable ) ( u_gate_tag.u_icg ENA ) ( u_gate_snoop.u_icg ENA ) ( u_gate_victim.u_icg ENA )
      ( u_gate_tracker.u_icg ENA ) ( u_gate_recall.u_icg ENA ) ( u_gate_csr.u_icg ENA ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_gate_tag.u_icg SE ) ( clockgate$_1 SE )
      ( u_tag_side_i.data_q\[0\]$_DFFE_PP_ SE ) ( u_tag_side_i.data_q\[1\]$_DFFE_PP_ SE )
      ( u_tag_side_i.age_q\[0\]\[0\]$_DFF_P_ SE ) ( u_tag_side_i.age_q\[0\]\[1\]$_DFF_P_ SE )
      ( u_cfg_port.state_q$_DFF_P_ SE ) + USE SIGNAL ;
    - clk_tag ( u_gate_tag.u_icg GCLK ) ( clkbuf_1 A ) + USE CLOCK ;
    - clk_snoop ( u_gate_snoop.u_icg GCLK ) + USE CLOCK ;
    - clk_victim ( u_gate_victim.u_icg GCLK ) + USE CLOCK ;
    - clk_tracker ( u_gate_tracker.u_icg GCLK ) + USE CLOCK ;
    - clk_recall ( u_gate_recall.u_icg GCLK ) + USE CLOCK ;
    - clk_csr ( u_gate_csr.u_icg GCLK ) + USE CLOCK ;
    - clk_tag_b ( clkbuf_1 Y ) ( clockgate$_1 CLK ) ( clkbuf_3 A ) + USE CLOCK
      + ROUTED M4 ( 1000 2000 ) ( 5000 * )
      NEW M5 ( 5000 2000 ) ( * 8000 )
      NEW M5 ( 5000 8000 ) VIA56
      NEW M2 ( 900 900 ) RECT ( -10 -10 10 10 ) ;
    - en_data ( PIN en_data ) ( clockgate$_1 ENA ) + USE SIGNAL ;
    - gclk_1 ( clockgate$_1 GCLK ) ( clkbuf_2 A ) + USE CLOCK ;
    - gclk_1_b ( clkbuf_2 Y ) ( u_tag_side_i.data_q\[0\]$_DFFE_PP_ CLK ) ( u_tag_side_i.data_q\[1\]$_DFFE_PP_ CLK )
      + USE CLOCK ;
    - leaf_3 ( clkbuf_3 Y ) ( u_tag_side_i.age_q\[0\]\[0\]$_DFF_P_ CLK ) ( u_tag_side_i.age_q\[0\]\[1\]$_DFF_P_ CLK )
      + USE CLOCK ;
    - scan_in ( PIN scan_in ) ( u_tag_side_i.data_q\[0\]$_DFFE_PP_ SI ) ( u_cfg_port.state_q$_DFF_P_ SI ) + USE SIGNAL ;
    - data0 ( u_tag_side_i.data_q\[0\]$_DFFE_PP_ QN ) ( u_tag_side_i.data_q\[1\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - data1 ( u_tag_side_i.data_q\[1\]$_DFFE_PP_ QN ) ( u_tag_side_i.age_q\[0\]\[0\]$_DFF_P_ SI ) ( _103_ A )
      + USE SIGNAL ;
    - age_in ( PIN age_in ) ( u_tag_side_i.age_q\[0\]\[0\]$_DFF_P_ D ) ( u_tag_side_i.age_q\[0\]\[1\]$_DFF_P_ D )
      + USE SIGNAL ;
    - age0 ( u_tag_side_i.age_q\[0\]\[0\]$_DFF_P_ QN ) ( _101_ B ) ( hold2 A ) + USE SIGNAL ;
    - age1 ( u_tag_side_i.age_q\[0\]\[1\]$_DFF_P_ QN ) + USE SIGNAL ;
    - d_in ( PIN d_in ) ( _101_ A ) ( _102_ A ) + USE SIGNAL ;
    - n_and ( _101_ Y ) ( hold1 A ) ( _102_ B ) + USE SIGNAL ;
    - n_hold1 ( hold1 Y ) ( u_tag_side_i.data_q\[0\]$_DFFE_PP_ D ) + USE SIGNAL ;
    - n_xor ( _102_ Y ) ( u_tag_side_i.data_q\[1\]$_DFFE_PP_ D ) + USE SIGNAL ;
    - n_hold2 ( hold2 Y ) ( u_tag_side_i.age_q\[0\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - q_out ( PIN q_out ) ( _103_ Y ) + USE SIGNAL ;
    - clk_cfg ( PIN clk_cfg ) ( clkbuf_0_clk_cfg A ) + USE CLOCK ;
    - clk_cfg_b ( clkbuf_0_clk_cfg Y ) ( u_cfg_port.state_q$_DFF_P_ CLK ) + USE CLOCK ;
    - cfg_in ( PIN cfg_in ) ( u_cfg_port.state_q$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
