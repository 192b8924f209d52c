# Hand-off abstract of cte_top cut to five pins, with no gate area at apb_psel
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO cte_top
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN cte_top 0 0 ;
  SIZE 4400 BY 3384 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  100 100 110 3284 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  120 100 130 3284 ;
    END
  END VSS
  PIN apb_irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.8560 LAYER Metal2 ;
    ANTENNADIFFAREA 0.6244 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2190.14 3383.28 2190.34 3384 ;
    END
  END apb_irq
  PIN apb_paddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.5520 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal2 ;
    ANTENNAMAXAREACAR 7.28 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2195.42 3383.28 2195.62 3384 ;
    END
  END apb_paddr[2]
  PIN apb_psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.2040 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2200.70 3383.28 2200.90 3384 ;
    END
  END apb_psel
  OBS
    LAYER Metal1 ;
      RECT  0 0 4400 3384 ;
  END
END cte_top

END LIBRARY
