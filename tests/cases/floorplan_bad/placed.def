VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vimba_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1814400 1814400 ) ;
COMPONENTS 4 ;
    - g_cap\[0\].g_used.u_buf.u_mem RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 0 0 ) FS ;
    - g_cap\[1\].g_used.u_buf.u_mem RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 0 302400 ) FS ;
    - u_capture/held_buffer sg13g2_buf_1 + PLACED ( 690000 100000 ) N ;
    - u_front_end/spine_buffer sg13g2_buf_1 + PLACED ( 900000 600000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 0 ) ( 130 260 )
        + PLACED ( 900000 0 ) N ;
    - s_clk + NET s_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 0 ) ( 130 260 )
        + PLACED ( 400000 0 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( u_front_end/spine_buffer A ) ;
    - s_clk ( PIN s_clk ) ( u_capture/held_buffer A ) ;
END NETS
END DESIGN
