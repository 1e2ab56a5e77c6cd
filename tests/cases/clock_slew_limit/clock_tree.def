VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_tree ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;

COMPONENTS 33 ;
    - u_root BUFx12_ASAP7_75t_L ;
    - u_leaf_0 BUFx4_ASAP7_75t_L ;
    - u_leaf_1 BUFx4_ASAP7_75t_L ;
    - u_gate ICGx2_ASAP7_75t_L ;
    - u_select_inv INVx1_ASAP7_75t_L ;
    - u_mux AO22x2_ASAP7_75t_L ;
    - u_read_buffer BUFx12_ASAP7_75t_L ;
    - u_write_buffer BUFx12_ASAP7_75t_L ;
    - u_macro fakeregfile_128x64 ;
    - u_flop_0_0 DFFHQNx1_ASAP7_75t_L ;
    - u_flop_0_1 DFFHQNx1_ASAP7_75t_L ;
    - u_flop_0_2 DFFHQNx1_ASAP7_75t_L ;
    - u_flop_0_3 DFFHQNx1_ASAP7_75t_L ;
    - u_flop_0_4 DFFHQNx1_ASAP7_75t_L ;
    - u_flop_0_5 DFFHQNx1_ASAP7_75t_L ;
    - u_flop_0_6 DFFHQNx1_ASAP7_75t_L ;
    - u_flop_0_7 DFFHQNx1_ASAP7_75t_L ;
    - u_flop_1_0 DFFHQNx1_ASAP7_75t_L ;
    - u_flop_1_1 DFFHQNx1_ASAP7_75t_L ;
    - u_flop_1_2 DFFHQNx1_ASAP7_75t_L ;
    - u_flop_1_3 DFFHQNx1_ASAP7_75t_L ;
    - u_flop_1_4 DFFHQNx1_ASAP7_75t_L ;
    - u_flop_1_5 DFFHQNx1_ASAP7_75t_L ;
    - u_flop_1_6 DFFHQNx1_ASAP7_75t_L ;
    - u_flop_1_7 DFFHQNx1_ASAP7_75t_L ;
    - u_flop_2_0 DFFHQNx1_ASAP7_75t_L ;
    - u_flop_2_1 DFFHQNx1_ASAP7_75t_L ;
    - u_flop_2_2 DFFHQNx1_ASAP7_75t_L ;
    - u_flop_2_3 DFFHQNx1_ASAP7_75t_L ;
    - u_flop_3_0 DFFHQNx1_ASAP7_75t_L ;
    - u_flop_3_1 DFFHQNx1_ASAP7_75t_L ;
    - u_flop_3_2 DFFHQNx1_ASAP7_75t_L ;
    - u_flop_3_3 DFFHQNx1_ASAP7_75t_L ;
END COMPONENTS

PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE CLOCK ;
    - select + NET select + DIRECTION INPUT + USE SIGNAL ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
END PINS

NETS 13 ;
    - clk ( PIN clk ) ( u_root A ) + USE CLOCK ;
    - reg_clk ( PIN reg_clk ) ( u_mux B1 ) + USE CLOCK ;
    - select ( PIN select ) ( u_gate SE ) ( u_select_inv A ) ( u_mux A2 ) ;
    - enable ( PIN enable ) ( u_gate ENA ) ;
    - d ( PIN d ) ( u_flop_0_0 D ) ( u_flop_0_1 D ) ( u_flop_0_2 D ) ( u_flop_0_3 D ) ( u_flop_0_4 D ) ( u_flop_0_5 D ) ( u_flop_0_6 D ) ( u_flop_0_7 D ) ( u_flop_1_0 D ) ( u_flop_1_1 D ) ( u_flop_1_2 D ) ( u_flop_1_3 D ) ( u_flop_1_4 D ) ( u_flop_1_5 D ) ( u_flop_1_6 D ) ( u_flop_1_7 D ) ( u_flop_2_0 D ) ( u_flop_2_1 D ) ( u_flop_2_2 D ) ( u_flop_2_3 D ) ( u_flop_3_0 D ) ( u_flop_3_1 D ) ( u_flop_3_2 D ) ( u_flop_3_3 D ) ;
    - clk_root ( u_root Y ) ( u_leaf_0 A ) ( u_leaf_1 A ) ( u_gate CLK ) ( u_mux A1 ) ( u_read_buffer A ) ( u_write_buffer A ) + USE CLOCK ;
    - clk_leaf_0 ( u_leaf_0 Y ) ( u_flop_0_0 CLK ) ( u_flop_0_1 CLK ) ( u_flop_0_2 CLK ) ( u_flop_0_3 CLK ) ( u_flop_0_4 CLK ) ( u_flop_0_5 CLK ) ( u_flop_0_6 CLK ) ( u_flop_0_7 CLK ) + USE CLOCK ;
    - clk_leaf_1 ( u_leaf_1 Y ) ( u_flop_1_0 CLK ) ( u_flop_1_1 CLK ) ( u_flop_1_2 CLK ) ( u_flop_1_3 CLK ) ( u_flop_1_4 CLK ) ( u_flop_1_5 CLK ) ( u_flop_1_6 CLK ) ( u_flop_1_7 CLK ) + USE CLOCK ;
    - clk_gated ( u_gate GCLK ) ( u_flop_2_0 CLK ) ( u_flop_2_1 CLK ) ( u_flop_2_2 CLK ) ( u_flop_2_3 CLK ) + USE CLOCK ;
    - select_n ( u_select_inv Y ) ( u_mux B2 ) ;
    - clk_mux ( u_mux Y ) ( u_flop_3_0 CLK ) ( u_flop_3_1 CLK ) ( u_flop_3_2 CLK ) ( u_flop_3_3 CLK ) + USE CLOCK ;
    - clk_read ( u_read_buffer Y ) ( u_macro rclk ) + USE CLOCK ;
    - clk_write ( u_write_buffer Y ) ( u_macro wclk ) + USE CLOCK ;
END NETS

END DESIGN
