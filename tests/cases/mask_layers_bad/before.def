VERSION 5.8 ;
DESIGN mask_case ;
UNITS DISTANCES MICRONS 1000 ;
COMPONENTS 1 ;
    - u_and sg13g2_and2_1 + PLACED ( 1000 1000 ) N ;
END COMPONENTS
NETS 1 ;
    - net_a ( u_and A )
      + ROUTED Metal2 ( 1200 1000 ) ( 1200 5000 ) Via2_YX ;
END NETS
END DESIGN
