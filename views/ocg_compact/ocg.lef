VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ocg
  FOREIGN ocg 0 0 ;
  CLASS BLOCK ;
  SIZE 193.536 BY 114.48 ;
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.696 0 9.72 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.68 0 43.704 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.672 0 54.696 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.904 0 101.928 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.04 0 113.064 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.432 0 156.456 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168.24 0 168.264 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  182.208 0 182.232 0.084 ;
    END
  END scan_out[7]
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.68 114.396 97.704 114.48 ;
    END
  END core_clk
  PIN east_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 64.704 193.536 64.728 ;
    END
  END east_ready
  PIN east_type
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 64.896 193.536 64.92 ;
    END
  END east_type
  PIN east_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 65.088 193.536 65.112 ;
    END
  END east_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.448 114.396 98.472 114.48 ;
    END
  END rst_n
  PIN scan_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.064 114.396 98.088 114.48 ;
    END
  END scan_clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.216 114.396 99.24 114.48 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.696 114.396 9.72 114.48 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.68 114.396 43.704 114.48 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.672 114.396 54.696 114.48 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.904 114.396 101.928 114.48 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.04 114.396 113.064 114.48 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.432 114.396 156.456 114.48 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168.24 114.396 168.264 114.48 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  182.208 114.396 182.232 114.48 ;
    END
  END scan_in[7]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.832 114.396 98.856 114.48 ;
    END
  END scan_mode
  PIN east_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 49.344 193.536 49.368 ;
    END
  END east_data[0]
  PIN east_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 51.264 193.536 51.288 ;
    END
  END east_data[10]
  PIN east_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 51.456 193.536 51.48 ;
    END
  END east_data[11]
  PIN east_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 51.648 193.536 51.672 ;
    END
  END east_data[12]
  PIN east_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 51.84 193.536 51.864 ;
    END
  END east_data[13]
  PIN east_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 52.032 193.536 52.056 ;
    END
  END east_data[14]
  PIN east_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 52.224 193.536 52.248 ;
    END
  END east_data[15]
  PIN east_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 52.416 193.536 52.44 ;
    END
  END east_data[16]
  PIN east_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 52.608 193.536 52.632 ;
    END
  END east_data[17]
  PIN east_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 52.8 193.536 52.824 ;
    END
  END east_data[18]
  PIN east_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 52.992 193.536 53.016 ;
    END
  END east_data[19]
  PIN east_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 49.536 193.536 49.56 ;
    END
  END east_data[1]
  PIN east_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 53.184 193.536 53.208 ;
    END
  END east_data[20]
  PIN east_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 53.376 193.536 53.4 ;
    END
  END east_data[21]
  PIN east_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 53.568 193.536 53.592 ;
    END
  END east_data[22]
  PIN east_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 53.76 193.536 53.784 ;
    END
  END east_data[23]
  PIN east_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 53.952 193.536 53.976 ;
    END
  END east_data[24]
  PIN east_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 54.144 193.536 54.168 ;
    END
  END east_data[25]
  PIN east_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 54.336 193.536 54.36 ;
    END
  END east_data[26]
  PIN east_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 54.528 193.536 54.552 ;
    END
  END east_data[27]
  PIN east_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 54.72 193.536 54.744 ;
    END
  END east_data[28]
  PIN east_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 54.912 193.536 54.936 ;
    END
  END east_data[29]
  PIN east_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 49.728 193.536 49.752 ;
    END
  END east_data[2]
  PIN east_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 55.104 193.536 55.128 ;
    END
  END east_data[30]
  PIN east_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 55.296 193.536 55.32 ;
    END
  END east_data[31]
  PIN east_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 55.488 193.536 55.512 ;
    END
  END east_data[32]
  PIN east_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 55.68 193.536 55.704 ;
    END
  END east_data[33]
  PIN east_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 55.872 193.536 55.896 ;
    END
  END east_data[34]
  PIN east_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 56.064 193.536 56.088 ;
    END
  END east_data[35]
  PIN east_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 56.256 193.536 56.28 ;
    END
  END east_data[36]
  PIN east_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 56.448 193.536 56.472 ;
    END
  END east_data[37]
  PIN east_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 56.64 193.536 56.664 ;
    END
  END east_data[38]
  PIN east_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 56.832 193.536 56.856 ;
    END
  END east_data[39]
  PIN east_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 49.92 193.536 49.944 ;
    END
  END east_data[3]
  PIN east_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 57.024 193.536 57.048 ;
    END
  END east_data[40]
  PIN east_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 57.216 193.536 57.24 ;
    END
  END east_data[41]
  PIN east_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 57.408 193.536 57.432 ;
    END
  END east_data[42]
  PIN east_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 57.6 193.536 57.624 ;
    END
  END east_data[43]
  PIN east_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 57.792 193.536 57.816 ;
    END
  END east_data[44]
  PIN east_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 57.984 193.536 58.008 ;
    END
  END east_data[45]
  PIN east_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 58.176 193.536 58.2 ;
    END
  END east_data[46]
  PIN east_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 58.368 193.536 58.392 ;
    END
  END east_data[47]
  PIN east_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 58.56 193.536 58.584 ;
    END
  END east_data[48]
  PIN east_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 58.752 193.536 58.776 ;
    END
  END east_data[49]
  PIN east_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 50.112 193.536 50.136 ;
    END
  END east_data[4]
  PIN east_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 58.944 193.536 58.968 ;
    END
  END east_data[50]
  PIN east_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 59.136 193.536 59.16 ;
    END
  END east_data[51]
  PIN east_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 59.328 193.536 59.352 ;
    END
  END east_data[52]
  PIN east_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 59.52 193.536 59.544 ;
    END
  END east_data[53]
  PIN east_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 59.712 193.536 59.736 ;
    END
  END east_data[54]
  PIN east_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 59.904 193.536 59.928 ;
    END
  END east_data[55]
  PIN east_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 60.096 193.536 60.12 ;
    END
  END east_data[56]
  PIN east_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 60.288 193.536 60.312 ;
    END
  END east_data[57]
  PIN east_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 60.48 193.536 60.504 ;
    END
  END east_data[58]
  PIN east_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 60.672 193.536 60.696 ;
    END
  END east_data[59]
  PIN east_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 50.304 193.536 50.328 ;
    END
  END east_data[5]
  PIN east_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 60.864 193.536 60.888 ;
    END
  END east_data[60]
  PIN east_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 61.056 193.536 61.08 ;
    END
  END east_data[61]
  PIN east_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 61.248 193.536 61.272 ;
    END
  END east_data[62]
  PIN east_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 61.44 193.536 61.464 ;
    END
  END east_data[63]
  PIN east_data[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 61.632 193.536 61.656 ;
    END
  END east_data[64]
  PIN east_data[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 61.824 193.536 61.848 ;
    END
  END east_data[65]
  PIN east_data[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 62.016 193.536 62.04 ;
    END
  END east_data[66]
  PIN east_data[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 62.208 193.536 62.232 ;
    END
  END east_data[67]
  PIN east_data[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 62.4 193.536 62.424 ;
    END
  END east_data[68]
  PIN east_data[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 62.592 193.536 62.616 ;
    END
  END east_data[69]
  PIN east_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 50.496 193.536 50.52 ;
    END
  END east_data[6]
  PIN east_data[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 62.784 193.536 62.808 ;
    END
  END east_data[70]
  PIN east_data[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 62.976 193.536 63 ;
    END
  END east_data[71]
  PIN east_data[72]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 63.168 193.536 63.192 ;
    END
  END east_data[72]
  PIN east_data[73]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 63.36 193.536 63.384 ;
    END
  END east_data[73]
  PIN east_data[74]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 63.552 193.536 63.576 ;
    END
  END east_data[74]
  PIN east_data[75]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 63.744 193.536 63.768 ;
    END
  END east_data[75]
  PIN east_data[76]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 63.936 193.536 63.96 ;
    END
  END east_data[76]
  PIN east_data[77]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 64.128 193.536 64.152 ;
    END
  END east_data[77]
  PIN east_data[78]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 64.32 193.536 64.344 ;
    END
  END east_data[78]
  PIN east_data[79]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 64.512 193.536 64.536 ;
    END
  END east_data[79]
  PIN east_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 50.688 193.536 50.712 ;
    END
  END east_data[7]
  PIN east_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 50.88 193.536 50.904 ;
    END
  END east_data[8]
  PIN east_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 51.072 193.536 51.096 ;
    END
  END east_data[9]
  PIN west_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.592 0.084 50.616 ;
    END
  END west_data[0]
  PIN west_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.512 0.084 52.536 ;
    END
  END west_data[10]
  PIN west_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.704 0.084 52.728 ;
    END
  END west_data[11]
  PIN west_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.896 0.084 52.92 ;
    END
  END west_data[12]
  PIN west_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.088 0.084 53.112 ;
    END
  END west_data[13]
  PIN west_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.28 0.084 53.304 ;
    END
  END west_data[14]
  PIN west_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.472 0.084 53.496 ;
    END
  END west_data[15]
  PIN west_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.664 0.084 53.688 ;
    END
  END west_data[16]
  PIN west_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.856 0.084 53.88 ;
    END
  END west_data[17]
  PIN west_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.048 0.084 54.072 ;
    END
  END west_data[18]
  PIN west_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.24 0.084 54.264 ;
    END
  END west_data[19]
  PIN west_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.784 0.084 50.808 ;
    END
  END west_data[1]
  PIN west_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.432 0.084 54.456 ;
    END
  END west_data[20]
  PIN west_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.624 0.084 54.648 ;
    END
  END west_data[21]
  PIN west_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.816 0.084 54.84 ;
    END
  END west_data[22]
  PIN west_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.008 0.084 55.032 ;
    END
  END west_data[23]
  PIN west_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.2 0.084 55.224 ;
    END
  END west_data[24]
  PIN west_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.392 0.084 55.416 ;
    END
  END west_data[25]
  PIN west_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.584 0.084 55.608 ;
    END
  END west_data[26]
  PIN west_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.776 0.084 55.8 ;
    END
  END west_data[27]
  PIN west_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.968 0.084 55.992 ;
    END
  END west_data[28]
  PIN west_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.16 0.084 56.184 ;
    END
  END west_data[29]
  PIN west_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.976 0.084 51 ;
    END
  END west_data[2]
  PIN west_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.352 0.084 56.376 ;
    END
  END west_data[30]
  PIN west_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.544 0.084 56.568 ;
    END
  END west_data[31]
  PIN west_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.736 0.084 56.76 ;
    END
  END west_data[32]
  PIN west_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.928 0.084 56.952 ;
    END
  END west_data[33]
  PIN west_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.12 0.084 57.144 ;
    END
  END west_data[34]
  PIN west_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.312 0.084 57.336 ;
    END
  END west_data[35]
  PIN west_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.504 0.084 57.528 ;
    END
  END west_data[36]
  PIN west_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.696 0.084 57.72 ;
    END
  END west_data[37]
  PIN west_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.888 0.084 57.912 ;
    END
  END west_data[38]
  PIN west_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.08 0.084 58.104 ;
    END
  END west_data[39]
  PIN west_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.168 0.084 51.192 ;
    END
  END west_data[3]
  PIN west_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.272 0.084 58.296 ;
    END
  END west_data[40]
  PIN west_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.464 0.084 58.488 ;
    END
  END west_data[41]
  PIN west_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.656 0.084 58.68 ;
    END
  END west_data[42]
  PIN west_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.848 0.084 58.872 ;
    END
  END west_data[43]
  PIN west_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.04 0.084 59.064 ;
    END
  END west_data[44]
  PIN west_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.232 0.084 59.256 ;
    END
  END west_data[45]
  PIN west_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.424 0.084 59.448 ;
    END
  END west_data[46]
  PIN west_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.616 0.084 59.64 ;
    END
  END west_data[47]
  PIN west_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.808 0.084 59.832 ;
    END
  END west_data[48]
  PIN west_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60 0.084 60.024 ;
    END
  END west_data[49]
  PIN west_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.36 0.084 51.384 ;
    END
  END west_data[4]
  PIN west_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.192 0.084 60.216 ;
    END
  END west_data[50]
  PIN west_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.384 0.084 60.408 ;
    END
  END west_data[51]
  PIN west_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.576 0.084 60.6 ;
    END
  END west_data[52]
  PIN west_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.768 0.084 60.792 ;
    END
  END west_data[53]
  PIN west_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.96 0.084 60.984 ;
    END
  END west_data[54]
  PIN west_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.152 0.084 61.176 ;
    END
  END west_data[55]
  PIN west_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.344 0.084 61.368 ;
    END
  END west_data[56]
  PIN west_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.536 0.084 61.56 ;
    END
  END west_data[57]
  PIN west_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.728 0.084 61.752 ;
    END
  END west_data[58]
  PIN west_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.92 0.084 61.944 ;
    END
  END west_data[59]
  PIN west_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.552 0.084 51.576 ;
    END
  END west_data[5]
  PIN west_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.112 0.084 62.136 ;
    END
  END west_data[60]
  PIN west_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.304 0.084 62.328 ;
    END
  END west_data[61]
  PIN west_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.496 0.084 62.52 ;
    END
  END west_data[62]
  PIN west_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.688 0.084 62.712 ;
    END
  END west_data[63]
  PIN west_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.744 0.084 51.768 ;
    END
  END west_data[6]
  PIN west_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.936 0.084 51.96 ;
    END
  END west_data[7]
  PIN west_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.128 0.084 52.152 ;
    END
  END west_data[8]
  PIN west_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.32 0.084 52.344 ;
    END
  END west_data[9]
  PIN west_keep[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.88 0.084 62.904 ;
    END
  END west_keep[0]
  PIN west_keep[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.072 0.084 63.096 ;
    END
  END west_keep[1]
  PIN west_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.264 0.084 63.288 ;
    END
  END west_last
  PIN west_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.456 0.084 63.48 ;
    END
  END west_ready
  PIN west_type
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.648 0.084 63.672 ;
    END
  END west_type
  PIN west_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.84 0.084 63.864 ;
    END
  END west_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  190.36 2.151 191.96 112.329 ;
        RECT  186.36 2.151 187.96 112.329 ;
        RECT  182.36 2.151 183.96 112.329 ;
        RECT  178.36 2.151 179.96 112.329 ;
        RECT  174.36 2.151 175.96 112.329 ;
        RECT  170.36 2.151 171.96 112.329 ;
        RECT  166.36 2.151 167.96 112.329 ;
        RECT  162.36 2.151 163.96 112.329 ;
        RECT  158.36 2.151 159.96 112.329 ;
        RECT  154.36 2.151 155.96 112.329 ;
        RECT  150.36 2.151 151.96 112.329 ;
        RECT  146.36 2.151 147.96 112.329 ;
        RECT  142.36 2.151 143.96 112.329 ;
        RECT  138.36 2.151 139.96 112.329 ;
        RECT  134.36 2.151 135.96 112.329 ;
        RECT  130.36 2.151 131.96 112.329 ;
        RECT  126.36 2.151 127.96 112.329 ;
        RECT  122.36 2.151 123.96 112.329 ;
        RECT  118.36 2.151 119.96 112.329 ;
        RECT  114.36 2.151 115.96 112.329 ;
        RECT  110.36 2.151 111.96 112.329 ;
        RECT  106.36 2.151 107.96 112.329 ;
        RECT  102.36 2.151 103.96 112.329 ;
        RECT  98.36 2.151 99.96 112.329 ;
        RECT  94.36 2.151 95.96 112.329 ;
        RECT  90.36 2.151 91.96 112.329 ;
        RECT  86.36 2.151 87.96 112.329 ;
        RECT  82.36 2.151 83.96 112.329 ;
        RECT  78.36 2.151 79.96 112.329 ;
        RECT  74.36 2.151 75.96 112.329 ;
        RECT  70.36 2.151 71.96 112.329 ;
        RECT  66.36 2.151 67.96 112.329 ;
        RECT  62.36 2.151 63.96 112.329 ;
        RECT  58.36 2.151 59.96 112.329 ;
        RECT  54.36 2.151 55.96 112.329 ;
        RECT  50.36 2.151 51.96 112.329 ;
        RECT  46.36 2.151 47.96 112.329 ;
        RECT  42.36 2.151 43.96 112.329 ;
        RECT  38.36 2.151 39.96 112.329 ;
        RECT  34.36 2.151 35.96 112.329 ;
        RECT  30.36 2.151 31.96 112.329 ;
        RECT  26.36 2.151 27.96 112.329 ;
        RECT  22.36 2.151 23.96 112.329 ;
        RECT  18.36 2.151 19.96 112.329 ;
        RECT  14.36 2.151 15.96 112.329 ;
        RECT  10.36 2.151 11.96 112.329 ;
        RECT  6.36 2.151 7.96 112.329 ;
        RECT  2.36 2.151 3.96 112.329 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  188.36 2.151 189.96 112.329 ;
        RECT  184.36 2.151 185.96 112.329 ;
        RECT  180.36 2.151 181.96 112.329 ;
        RECT  176.36 2.151 177.96 112.329 ;
        RECT  172.36 2.151 173.96 112.329 ;
        RECT  168.36 2.151 169.96 112.329 ;
        RECT  164.36 2.151 165.96 112.329 ;
        RECT  160.36 2.151 161.96 112.329 ;
        RECT  156.36 2.151 157.96 112.329 ;
        RECT  152.36 2.151 153.96 112.329 ;
        RECT  148.36 2.151 149.96 112.329 ;
        RECT  144.36 2.151 145.96 112.329 ;
        RECT  140.36 2.151 141.96 112.329 ;
        RECT  136.36 2.151 137.96 112.329 ;
        RECT  132.36 2.151 133.96 112.329 ;
        RECT  128.36 2.151 129.96 112.329 ;
        RECT  124.36 2.151 125.96 112.329 ;
        RECT  120.36 2.151 121.96 112.329 ;
        RECT  116.36 2.151 117.96 112.329 ;
        RECT  112.36 2.151 113.96 112.329 ;
        RECT  108.36 2.151 109.96 112.329 ;
        RECT  104.36 2.151 105.96 112.329 ;
        RECT  100.36 2.151 101.96 112.329 ;
        RECT  96.36 2.151 97.96 112.329 ;
        RECT  92.36 2.151 93.96 112.329 ;
        RECT  88.36 2.151 89.96 112.329 ;
        RECT  84.36 2.151 85.96 112.329 ;
        RECT  80.36 2.151 81.96 112.329 ;
        RECT  76.36 2.151 77.96 112.329 ;
        RECT  72.36 2.151 73.96 112.329 ;
        RECT  68.36 2.151 69.96 112.329 ;
        RECT  64.36 2.151 65.96 112.329 ;
        RECT  60.36 2.151 61.96 112.329 ;
        RECT  56.36 2.151 57.96 112.329 ;
        RECT  52.36 2.151 53.96 112.329 ;
        RECT  48.36 2.151 49.96 112.329 ;
        RECT  44.36 2.151 45.96 112.329 ;
        RECT  40.36 2.151 41.96 112.329 ;
        RECT  36.36 2.151 37.96 112.329 ;
        RECT  32.36 2.151 33.96 112.329 ;
        RECT  28.36 2.151 29.96 112.329 ;
        RECT  24.36 2.151 25.96 112.329 ;
        RECT  20.36 2.151 21.96 112.329 ;
        RECT  16.36 2.151 17.96 112.329 ;
        RECT  12.36 2.151 13.96 112.329 ;
        RECT  8.36 2.151 9.96 112.329 ;
        RECT  4.36 2.151 5.96 112.329 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 193.536 114.48 ;
    LAYER LVTP ;
     RECT  0 0 193.536 114.48 ;
    LAYER RVTN ;
     RECT  0 0 193.536 114.48 ;
    LAYER RVTP ;
     RECT  0 0 193.536 114.48 ;
    LAYER SLVTN ;
     RECT  0 0 193.536 114.48 ;
    LAYER SLVTP ;
     RECT  0 0 193.536 114.48 ;
    LAYER M1 ;
     RECT  0 0 193.536 114.48 ;
    LAYER M2 ;
     RECT  0 0 193.536 114.48 ;
    LAYER M3 ;
     RECT  0 0 193.536 114.48 ;
    LAYER M4 ;
     RECT  0 0 193.536 114.48 ;
    LAYER M5 ;
     RECT  0 0 193.536 114.48 ;
    LAYER M6 ;
     RECT  0 0 193.536 114.48 ;
    LAYER M7 ;
     RECT  0 0 193.536 114.48 ;
    LAYER M8 ;
     RECT  0 0 193.536 114.48 ;
    LAYER M9 ;
     RECT  0 0 193.536 114.48 ;
  END
END ocg
END LIBRARY
