VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rule_fixture ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 73600 32640 ) ;
ROW ROW_0 unithd 5520 5440 N DO 130 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 5520 8160 FS DO 130 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 5520 10880 N DO 130 BY 1 STEP 460 0 ;
TRACKS X 230 DO 160 STEP 460 LAYER li1 ;
TRACKS Y 170 DO 96 STEP 340 LAYER li1 ;
TRACKS X 170 DO 216 STEP 340 LAYER met1 ;
TRACKS Y 170 DO 96 STEP 340 LAYER met1 ;
TRACKS X 230 DO 160 STEP 460 LAYER met2 ;
TRACKS Y 230 DO 71 STEP 460 LAYER met2 ;
TRACKS X 340 DO 108 STEP 680 LAYER met3 ;
TRACKS Y 340 DO 48 STEP 680 LAYER met3 ;
TRACKS X 460 DO 80 STEP 920 LAYER met4 ;
TRACKS Y 460 DO 35 STEP 920 LAYER met4 ;
VIAS 3 ;
    - via2_3_1600_480_1_5_320_320 + VIARULE M1M2_PR + CUTSIZE 150 150  + LAYERS met1 via met2  + CUTSPACING 170 170  + ENCLOSURE 85 165 55 85  + ROWCOL 1 5  ;
    - via3_4_1600_480_1_4_400_400 + VIARULE M2M3_PR + CUTSIZE 200 200  + LAYERS met2 via2 met3  + CUTSPACING 200 200  + ENCLOSURE 40 85 65 65  + ROWCOL 1 4  ;
    - via4_5_1600_480_1_4_400_400 + VIARULE M3M4_PR + CUTSIZE 200 200  + LAYERS met3 via3 met4  + CUTSPACING 200 200  + ENCLOSURE 90 60 100 65  + ROWCOL 1 4  ;
END VIAS
COMPONENTS 16 ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 5520 5440 ) N ;
    - TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 5520 8160 ) FS ;
    - TAP_2 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 5520 10880 ) N ;
    - clkbuf_0_clk sky130_fd_sc_hd__clkbuf_4 + SOURCE TIMING + PLACED ( 11040 5440 ) N ;
    - u_gate sky130_fd_sc_hd__sdlclkp_1 + PLACED ( 16560 5440 ) N ;
    - flop_a sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 27600 5440 ) N ;
    - tie sky130_fd_sc_hd__conb_1 + PLACED ( 9200 8160 ) FS ;
    - gate_in sky130_fd_sc_hd__nand2_1 + PLACED ( 11500 8160 ) FS ;
    - mux sky130_fd_sc_hd__mux4_1 + PLACED ( 13800 8160 ) FS ;
    - FILLER_1_0 sky130_fd_sc_hd__fill_1 + SOURCE DIST + PLACED ( 23460 8160 ) FS ;
    - FILLER_1_1 sky130_fd_sc_hd__decap_4 + SOURCE DIST + PLACED ( 23920 8160 ) FS ;
    - flop_b sky130_fd_sc_hd__dfxtp_1 + PLACED ( 27600 8160 ) FS ;
    - select sky130_fd_sc_hd__a2111o_1 + PLACED ( 36800 8160 ) FS ;
    - buf_q sky130_fd_sc_hd__buf_2 + PLACED ( 13800 10880 ) N ;
    - ANTENNA_1 sky130_fd_sc_hd__diode_2 + SOURCE DIST + PLACED ( 35420 8160 ) FS ;
    - flop_c sky130_fd_sc_hd__dfxtp_1 + PLACED ( 44160 8160 ) FS ;
END COMPONENTS
PINS 4 ;
    - VGND + NET VGND + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER met4 ( -800 -32640 ) ( 800 0 )
        + FIXED ( 31740 32640 ) N ;
    - VPWR + NET VPWR + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met4 ( -800 -32640 ) ( 800 0 )
        + FIXED ( 9660 32640 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met4 ( -150 -1000 ) ( 150 1000 )
        + FIXED ( 12420 31640 ) N ;
    - result + NET n_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 14950 1000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VGND ( PIN VGND ) ( * VGND ) ( * VNB ) + USE GROUND
      + ROUTED met4 1600 + SHAPE STRIPE ( 31740 0 ) ( 31740 32640 )
      NEW met4 0 + SHAPE STRIPE ( 31740 5440 ) via4_5_1600_480_1_4_400_400
      NEW met3 0 + SHAPE STRIPE ( 31740 5440 ) via3_4_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 31740 5440 ) via2_3_1600_480_1_5_320_320
      NEW met4 0 + SHAPE STRIPE ( 31740 10880 ) via4_5_1600_480_1_4_400_400
      NEW met3 0 + SHAPE STRIPE ( 31740 10880 ) via3_4_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 31740 10880 ) via2_3_1600_480_1_5_320_320
      NEW met1 480 + SHAPE FOLLOWPIN ( 5520 5440 ) ( 65320 5440 )
      NEW met1 480 + SHAPE FOLLOWPIN ( 5520 10880 ) ( 65320 10880 ) ;
    - VPWR ( PIN VPWR ) ( * VPWR ) ( * VPB ) + USE POWER
      + ROUTED met4 1600 + SHAPE STRIPE ( 9660 0 ) ( 9660 32640 )
      NEW met4 0 + SHAPE STRIPE ( 9660 8160 ) via4_5_1600_480_1_4_400_400
      NEW met3 0 + SHAPE STRIPE ( 9660 8160 ) via3_4_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 9660 8160 ) via2_3_1600_480_1_5_320_320
      NEW met4 0 + SHAPE STRIPE ( 9660 13600 ) via4_5_1600_480_1_4_400_400
      NEW met3 0 + SHAPE STRIPE ( 9660 13600 ) via3_4_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 9660 13600 ) via2_3_1600_480_1_5_320_320
      NEW met1 480 + SHAPE FOLLOWPIN ( 5520 8160 ) ( 65320 8160 )
      NEW met1 480 + SHAPE FOLLOWPIN ( 5520 13600 ) ( 65320 13600 ) ;
END SPECIALNETS
NETS 11 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED met4 ( 12420 32640 ) ( * 6460 ) M3M4_PR
      NEW met3 ( 12420 6460 ) ( 11640 * ) M2M3_PR
      NEW met2 ( 11640 6460 ) M1M2_PR
      NEW met1 ( 11640 6460 ) L1M1_PR ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( u_gate CLK ) ( flop_a CLK ) ( flop_c CLK ) + USE SIGNAL
      + ROUTED met2 ( 13340 6260 ) ( * 7140 ) M2M3_PR
      NEW met3 ( 13340 7140 ) ( 44990 * )
      NEW met1 ( 13340 6260 ) L1M1_PR
      NEW met1 ( 13340 6260 ) M1M2_PR
      NEW met1 ( 13340 6260 ) RECT ( -70 -200 70 200 )
      NEW met3 ( 21620 7140 ) M2M3_PR
      NEW met2 ( 21620 7140 ) ( * 6460 ) M1M2_PR
      NEW met1 ( 21620 6460 ) L1M1_PR
      NEW met3 ( 29370 7140 ) M2M3_PR
      NEW met2 ( 29370 7140 ) ( * 6880 ) M1M2_PR
      NEW met1 ( 29370 6880 ) L1M1_PR
      NEW met3 ( 44990 7140 ) M2M3_PR
      NEW met2 ( 44990 7140 ) ( * 8840 ) M1M2_PR
      NEW met1 ( 44990 8840 ) ( 44250 * )
      NEW met1 ( 44250 8840 ) L1M1_PR ;
    - gclk ( u_gate GCLK ) ( flop_b CLK ) + USE SIGNAL
      + ROUTED met2 ( 23230 5980 ) ( * 9520 )
      NEW met1 ( 23230 9520 ) ( 27830 * )
      NEW met1 ( 23230 5980 ) L1M1_PR
      NEW met1 ( 23230 5980 ) M1M2_PR
      NEW met1 ( 23230 9520 ) M1M2_PR
      NEW met1 ( 27830 9520 ) L1M1_PR ;
    - n_hi ( tie HI ) ( mux A0 ) ( mux A1 ) ( select B1 ) ( select C1 ) ( select D1 ) + USE SIGNAL ;
    - n_lo ( tie LO ) ( mux S0 ) ( mux S1 ) ( u_gate SCE ) ( flop_a SCE ) ( flop_a SCD ) ( select A1 ) + USE SIGNAL ;
    - n_enable ( flop_a Q ) ( u_gate GATE ) ( mux A2 ) ( select A2 ) + USE SIGNAL ;
    - n_mux ( mux X ) ( gate_in A ) ( gate_in B ) + USE SIGNAL ;
    - n_d ( gate_in Y ) ( flop_a D ) ( flop_b D ) ( ANTENNA_1 DIODE ) + USE SIGNAL ;
    - n_q ( flop_b Q ) ( buf_q A ) ( mux A3 ) + USE SIGNAL
      + ROUTED met1 ( 34650 8840 ) L1M1_PR
      NEW met1 ( 34650 8840 ) M1M2_PR
      NEW met2 ( 34650 8840 ) ( * 10540 ) M2M3_PR
      NEW met3 ( 34650 10540 ) ( 17020 * ) M3M4_PR
      NEW met4 ( 17020 10540 ) ( * 12580 ) M3M4_PR
      NEW met3 ( 17020 12580 ) ( 14060 * ) M2M3_PR
      NEW met2 ( 14060 12580 ) ( * 12050 ) M1M2_PR
      NEW met1 ( 14060 12050 ) L1M1_PR
      NEW met3 ( 18720 10540 ) M2M3_PR
      NEW met2 ( 18720 10540 ) ( * 9520 ) M1M2_PR
      NEW met1 ( 18720 9520 ) L1M1_PR ;
    - n_select ( select X ) ( flop_c D ) + USE SIGNAL ;
    - n_out ( buf_q X ) ( PIN result ) + USE SIGNAL
      + ROUTED met1 ( 15000 12700 ) L1M1_PR
      NEW met1 ( 15000 12700 ) M1M2_PR
      NEW met2 ( 15000 12700 ) ( * 0 ) ;
END NETS
END DESIGN
