VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vimba_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
COMPONENTS 4 ;
    - u_pad_alert_0 sg13g2_IOPadOut16mA + FIXED ( 0 400000 ) FW ;
    - u_pad_clk sg13g2_IOPadIn + FIXED ( 400000 0 ) N ;
    - u_pad_vdd_north_0 sg13g2_IOPadVdd + FIXED ( 600000 820000 ) FS ;
    - u_pad_iovss_east sg13g2_IOPadIOVss + FIXED ( 820000 600000 ) W ;
END COMPONENTS
PINS 2 ;
    - alert[0] + NET alert[0] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 35000 440000 ) N ;
    - clk + NET clk + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 440000 35000 ) N ;
END PINS
SPECIALNETS 2 ;
    - alert[0] ( PIN alert[0] ) ( u_pad_alert_0 pad ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_pad_clk pad ) + USE SIGNAL ;
END SPECIALNETS
END DESIGN
