VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

PROPERTYDEFINITIONS
  MACRO CatenaDesignType STRING ;
END PROPERTYDEFINITIONS

SITE CoreSite
  CLASS CORE ;
  SIZE 0.48 BY 3.78 ;
END CoreSite

MACRO sg13g2_buf_1
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
END sg13g2_buf_1

MACRO sg13g2_inv_1
  CLASS CORE ;
  SIZE 1.44 BY 3.78 ;
END sg13g2_inv_1

MACRO sg13g2_nand2_1
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
END sg13g2_nand2_1

MACRO sg13g2_sdfrbpq_1
  CLASS CORE ;
  SIZE 14.4 BY 3.78 ;
END sg13g2_sdfrbpq_1

MACRO sg13g2_tiehi
  CLASS CORE ;
  SIZE 1.44 BY 3.78 ;
END sg13g2_tiehi

MACRO sg13g2_slgcp_1
  CLASS CORE ;
  SIZE 4.8 BY 3.78 ;
END sg13g2_slgcp_1

MACRO sg13g2_antennanp
  CLASS CORE ANTENNACELL ;
  SIZE 0.96 BY 3.78 ;
END sg13g2_antennanp

MACRO sg13g2_fill_1
  CLASS CORE SPACER ;
  SIZE 0.48 BY 3.78 ;
END sg13g2_fill_1

MACRO tinyram
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
END tinyram

END LIBRARY
