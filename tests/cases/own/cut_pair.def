# cut_pair.def : written here, a case input of cut_spacing.py. Two nets
# end in Via1 on the B and C pins of one sg13g2_nor3_1, 0.41 um apart, as
# run 29's g_pair[2].u_merge.read_data_phase[29] and [31] did.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cut_pair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 2400000 615000 ) ( 2405000 620000 ) ;
NETS 2 ;
    - net_b ( u_nor B ) + USE SIGNAL
      + ROUTED Metal2 ( 2402400 616560 ) ( * 617820 )
      NEW Metal2 ( 2402400 617820 ) ( 2402435 * )
      NEW Metal2 ( 2402435 617820 ) ( * 618215 )
      NEW Metal1 ( 2402435 618215 ) Via1_YY ;
    - net_c ( u_nor C ) + USE SIGNAL
      + ROUTED Metal2 ( 2402845 617820 ) ( * 618215 )
      NEW Metal2 ( 2402845 617820 ) ( 2402880 * )
      NEW Metal2 ( 2402880 615720 ) ( * 617820 )
      NEW Metal1 ( 2402845 618215 ) Via1_YY ;
END NETS
END DESIGN
