VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sandpiper_tlb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 9 ;
- u_root_0.u_select_inv INVx2_ASAP7_75t_R ;
- u_root_0.u_mux AO22x2_ASAP7_75t_R ;
- u_root_1.u_mux AO22x2_ASAP7_75t_R ;
- u_root_2.u_mux AO22x2_ASAP7_75t_R ;
- u_root_3.u_mux AO22x2_ASAP7_75t_R ;
- u_flop_0 SDFHx1_ASAP7_75t_R ;
- u_flop_1 SDFHx1_ASAP7_75t_R ;
- u_flop_2 SDFHx1_ASAP7_75t_R ;
- u_sync.first_stage SDFHx1_ASAP7_75t_R ;
END COMPONENTS
PINS 5 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
- scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[0] + NET q_3 + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 13 ;
- scan_en ( PIN scan_en ) ( u_root_0.u_select_inv A ) ( u_root_0.u_mux B2 ) ( u_root_1.u_mux B2 ) ( u_root_2.u_mux B2 ) ( u_root_3.u_mux B2 ) ( u_flop_0 SE ) ( u_flop_1 SE ) ( u_flop_2 SE ) ( u_sync.first_stage SE ) ;
- select_n ( u_root_0.u_select_inv Y ) ( u_root_0.u_mux A2 ) ( u_root_1.u_mux A2 ) ( u_root_2.u_mux A2 ) ( u_root_3.u_mux A2 ) ;
- clk ( PIN clk ) ( u_root_0.u_mux A1 ) ( u_root_1.u_mux A1 ) ( u_root_2.u_mux A1 ) ( u_root_3.u_mux A1 ) ;
- scan_clk ( PIN scan_clk ) ( u_root_0.u_mux B1 ) ( u_root_1.u_mux B1 ) ( u_root_2.u_mux B1 ) ( u_root_3.u_mux B1 ) ;
- clk_group_0 ( u_root_0.u_mux Y ) ( u_flop_0 CLK ) ;
- clk_group_1 ( u_root_1.u_mux Y ) ( u_flop_1 CLK ) ;
- clk_group_2 ( u_root_2.u_mux Y ) ( u_flop_2 CLK ) ;
- clk_group_3 ( u_root_3.u_mux Y ) ( u_sync.first_stage CLK ) ;
- q_0 ( u_flop_0 QN ) ( u_flop_0 D ) ( u_flop_1 SI ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_flop_0 SI ) ;
- q_1 ( u_flop_1 QN ) ( u_flop_1 D ) ( u_flop_2 SI ) ;
- q_2 ( u_flop_2 QN ) ( u_flop_2 D ) ( u_sync.first_stage SI ) ;
- q_3 ( PIN scan_out[0] ) ( u_sync.first_stage QN ) ( u_sync.first_stage D ) ;
END NETS
END DESIGN
