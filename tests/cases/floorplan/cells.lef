VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MANUFACTURINGGRID 0.005 ;

SITE CoreSite
  CLASS CORE ;
  SYMMETRY Y ;
  SIZE 0.48 BY 3.78 ;
END CoreSite

# Outline and pin edge of the kit's SRAM macros, each with one signal pin on its bottom edge.
MACRO RM_IHPSG13_1P_256x64_c2_bm_bist
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 784.48 BY 118.78 ;
  SYMMETRY X Y R90 ;
  PIN A_CLK
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 392.11 0 392.37 0.26 ;
    END
  END A_CLK
END RM_IHPSG13_1P_256x64_c2_bm_bist

MACRO RM_IHPSG13_1P_256x32_c2_bm_bist
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 416.64 BY 118.78 ;
  SYMMETRY X Y R90 ;
  PIN A_CLK
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 208.19 0 208.45 0.26 ;
    END
  END A_CLK
END RM_IHPSG13_1P_256x32_c2_bm_bist

# One component of this master stands for 36,288 um2 of placed logic, so that a few of them fill the
# core to its planned share.
MACRO logic_block
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 480 BY 75.6 ;
  SITE CoreSite ;
END logic_block

END LIBRARY
