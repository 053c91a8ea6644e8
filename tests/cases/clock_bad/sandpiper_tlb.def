VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sandpiper_tlb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 12 ;
- u_root_0.u_select_inv INVx2_ASAP7_75t_R ;
- u_root_0.u_mux AO22x2_ASAP7_75t_R ;
- u_flop_0 SDFHx1_ASAP7_75t_R ;
- u_root_1.u_mux AO22x2_ASAP7_75t_R ;
- u_late_0 BUFx2_ASAP7_75t_R ;
- u_late_1 BUFx2_ASAP7_75t_R ;
- u_late_2 BUFx2_ASAP7_75t_R ;
- u_flop_1 SDFHx1_ASAP7_75t_R ;
- u_root_2.u_mux AO22x2_ASAP7_75t_R ;
- u_flop_2 SDFHx1_ASAP7_75t_R ;
- u_root_3.u_mux AO22x2_ASAP7_75t_R ;
- u_flop_3 SDFHx1_ASAP7_75t_R ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
- scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 15 ;
- scan_en ( PIN scan_en ) ( u_root_0.u_select_inv A ) ( u_root_0.u_mux B2 ) ( u_flop_0 SE ) ( u_root_1.u_mux B2 ) ( u_flop_1 SE ) ( u_root_2.u_mux B2 ) ( u_flop_2 SE ) ( u_root_3.u_mux B2 ) ( u_flop_3 SE ) ;
- select_n ( u_root_0.u_select_inv Y ) ( u_root_0.u_mux A2 ) ( u_root_1.u_mux A2 ) ( u_root_2.u_mux A2 ) ( u_root_3.u_mux A2 ) ;
- clk ( PIN clk ) ( u_root_0.u_mux A1 ) ( u_root_1.u_mux A1 ) ( u_root_2.u_mux A1 ) ( u_root_3.u_mux A1 ) ;
- scan_clk ( PIN scan_clk ) ( u_root_0.u_mux B1 ) ( u_root_1.u_mux B1 ) ( u_root_2.u_mux B1 ) ( u_root_3.u_mux B1 ) ;
- clk_group_0 ( u_root_0.u_mux Y ) ( u_flop_0 CLK ) ;
- q_0 ( u_flop_0 QN ) ( u_flop_0 D ) ( u_flop_0 SI ) ;
- clk_group_1 ( u_root_1.u_mux Y ) ( u_late_0 A ) ;
- late_0 ( u_late_0 Y ) ( u_late_1 A ) ;
- late_1 ( u_late_1 Y ) ( u_late_2 A ) ;
- late_2 ( u_late_2 Y ) ( u_flop_1 CLK ) ;
- q_1 ( u_flop_1 QN ) ( u_flop_1 D ) ( u_flop_1 SI ) ;
- clk_group_2 ( u_root_2.u_mux Y ) ( u_flop_2 CLK ) ;
- q_2 ( u_flop_2 QN ) ( u_flop_2 D ) ( u_flop_2 SI ) ;
- clk_group_3 ( u_root_3.u_mux Y ) ( u_flop_3 CLK ) ;
- q_3 ( u_flop_3 QN ) ( u_flop_3 D ) ( u_flop_3 SI ) ;
END NETS
END DESIGN
