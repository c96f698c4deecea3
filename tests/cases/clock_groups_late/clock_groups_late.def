VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_groups_late ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 240000 ) ;
COMPONENTS 20 ;
    - clock_root sg13g2_buf_4 + PLACED ( 100000 100000 ) N ;
    - clock_free sg13g2_buf_1 + PLACED ( 60000 100000 ) N ;
    - free_0 sg13g2_dfrbpq_1 + PLACED ( 10000 60000 ) N ;
    - free_1 sg13g2_dfrbpq_1 + PLACED ( 10000 80000 ) N ;
    - free_2 sg13g2_dfrbpq_1 + PLACED ( 10000 100000 ) N ;
    - free_3 sg13g2_dfrbpq_1 + PLACED ( 10000 120000 ) N ;
    - gate_late sg13g2_slgcp_1 + PLACED ( 140000 100000 ) N ;
    - late_buffer_0 sg13g2_buf_1 + PLACED ( 150000 100000 ) N ;
    - late_buffer_1 sg13g2_buf_1 + PLACED ( 158000 100000 ) N ;
    - late_buffer_2 sg13g2_buf_1 + PLACED ( 166000 100000 ) N ;
    - late_buffer_3 sg13g2_buf_1 + PLACED ( 174000 100000 ) N ;
    - late_0 sg13g2_dfrbpq_1 + PLACED ( 190000 60000 ) N ;
    - late_1 sg13g2_dfrbpq_1 + PLACED ( 190000 80000 ) N ;
    - late_2 sg13g2_dfrbpq_1 + PLACED ( 190000 100000 ) N ;
    - late_3 sg13g2_dfrbpq_1 + PLACED ( 190000 120000 ) N ;
    - gate_open sg13g2_slgcp_1 + PLACED ( 100000 140000 ) N ;
    - open_0 sg13g2_dfrbpq_1 + PLACED ( 80000 170000 ) N ;
    - open_1 sg13g2_dfrbpq_1 + PLACED ( 95000 170000 ) N ;
    - open_2 sg13g2_dfrbpq_1 + PLACED ( 110000 170000 ) N ;
    - open_3 sg13g2_dfrbpq_1 + PLACED ( 125000 170000 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 720 100 )
        + PLACED ( 0 40000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 720 100 )
        + PLACED ( 0 70000 ) N ;
    - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 720 100 )
        + PLACED ( 0 100000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 720 100 )
        + PLACED ( 0 130000 ) N ;
    - enable_late + NET enable_late + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 720 100 )
        + PLACED ( 0 160000 ) N ;
    - enable_open + NET enable_open + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 720 100 )
        + PLACED ( 0 190000 ) N ;
END PINS
NETS 14 ;
    - core_clk ( PIN core_clk ) ( clock_root A ) ;
    - rst_n ( PIN rst_n ) ( free_0 RESET_B ) ( free_1 RESET_B ) ( free_2 RESET_B ) ( free_3 RESET_B ) ( late_0 RESET_B ) ( late_1 RESET_B ) ( late_2 RESET_B ) ( late_3 RESET_B ) ( open_0 RESET_B ) ( open_1 RESET_B ) ( open_2 RESET_B ) ( open_3 RESET_B ) ;
    - d_in ( PIN d_in ) ( free_0 D ) ( free_1 D ) ( free_2 D ) ( free_3 D ) ( late_0 D ) ( late_1 D ) ( late_2 D ) ( late_3 D ) ( open_0 D ) ( open_1 D ) ( open_2 D ) ( open_3 D ) ;
    - scan_en ( PIN scan_en ) ( gate_late SCE ) ( gate_open SCE ) ;
    - enable_late ( PIN enable_late ) ( gate_late GATE ) ;
    - enable_open ( PIN enable_open ) ( gate_open GATE ) ;
    - root_clk ( clock_root X ) ( clock_free A ) ( gate_late CLK ) ( gate_open CLK ) ;
    - free_clk ( clock_free X ) ( free_0 CLK ) ( free_1 CLK ) ( free_2 CLK ) ( free_3 CLK ) ;
    - late_clk_0 ( gate_late GCLK ) ( late_buffer_0 A ) ;
    - late_clk_1 ( late_buffer_0 X ) ( late_buffer_1 A ) ;
    - late_clk_2 ( late_buffer_1 X ) ( late_buffer_2 A ) ;
    - late_clk_3 ( late_buffer_2 X ) ( late_buffer_3 A ) ;
    - late_clk_4 ( late_buffer_3 X ) ( late_0 CLK ) ( late_1 CLK ) ( late_2 CLK ) ( late_3 CLK ) ;
    - open_clk ( gate_open GCLK ) ( open_0 CLK ) ( open_1 CLK ) ( open_2 CLK ) ( open_3 CLK ) ;
END NETS
END DESIGN
