VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ocg
  FOREIGN ocg 0 0 ;
  CLASS BLOCK ;
  SIZE 228.096 BY 114.48 ;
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
        RECT  38.64 0 38.664 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.36 0 75.384 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.984 0 118.008 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.008 0 145.032 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  178.032 0 178.056 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  204.48 0 204.504 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  216.768 0 216.792 0.084 ;
    END
  END scan_out[7]
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.744 114.396 111.768 114.48 ;
    END
  END core_clk
  PIN east_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 64.704 228.096 64.728 ;
    END
  END east_ready
  PIN east_type
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 64.896 228.096 64.92 ;
    END
  END east_type
  PIN east_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 65.088 228.096 65.112 ;
    END
  END east_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.512 114.396 112.536 114.48 ;
    END
  END rst_n
  PIN scan_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.128 114.396 112.152 114.48 ;
    END
  END scan_clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.28 114.396 113.304 114.48 ;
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
        RECT  38.64 114.396 38.664 114.48 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.36 114.396 75.384 114.48 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.984 114.396 118.008 114.48 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.008 114.396 145.032 114.48 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  178.032 114.396 178.056 114.48 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  204.48 114.396 204.504 114.48 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  216.768 114.396 216.792 114.48 ;
    END
  END scan_in[7]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.896 114.396 112.92 114.48 ;
    END
  END scan_mode
  PIN east_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 49.344 228.096 49.368 ;
    END
  END east_data[0]
  PIN east_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 51.264 228.096 51.288 ;
    END
  END east_data[10]
  PIN east_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 51.456 228.096 51.48 ;
    END
  END east_data[11]
  PIN east_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 51.648 228.096 51.672 ;
    END
  END east_data[12]
  PIN east_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 51.84 228.096 51.864 ;
    END
  END east_data[13]
  PIN east_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 52.032 228.096 52.056 ;
    END
  END east_data[14]
  PIN east_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 52.224 228.096 52.248 ;
    END
  END east_data[15]
  PIN east_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 52.416 228.096 52.44 ;
    END
  END east_data[16]
  PIN east_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 52.608 228.096 52.632 ;
    END
  END east_data[17]
  PIN east_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 52.8 228.096 52.824 ;
    END
  END east_data[18]
  PIN east_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 52.992 228.096 53.016 ;
    END
  END east_data[19]
  PIN east_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 49.536 228.096 49.56 ;
    END
  END east_data[1]
  PIN east_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 53.184 228.096 53.208 ;
    END
  END east_data[20]
  PIN east_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 53.376 228.096 53.4 ;
    END
  END east_data[21]
  PIN east_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 53.568 228.096 53.592 ;
    END
  END east_data[22]
  PIN east_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 53.76 228.096 53.784 ;
    END
  END east_data[23]
  PIN east_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 53.952 228.096 53.976 ;
    END
  END east_data[24]
  PIN east_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 54.144 228.096 54.168 ;
    END
  END east_data[25]
  PIN east_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 54.336 228.096 54.36 ;
    END
  END east_data[26]
  PIN east_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 54.528 228.096 54.552 ;
    END
  END east_data[27]
  PIN east_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 54.72 228.096 54.744 ;
    END
  END east_data[28]
  PIN east_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 54.912 228.096 54.936 ;
    END
  END east_data[29]
  PIN east_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 49.728 228.096 49.752 ;
    END
  END east_data[2]
  PIN east_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 55.104 228.096 55.128 ;
    END
  END east_data[30]
  PIN east_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 55.296 228.096 55.32 ;
    END
  END east_data[31]
  PIN east_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 55.488 228.096 55.512 ;
    END
  END east_data[32]
  PIN east_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 55.68 228.096 55.704 ;
    END
  END east_data[33]
  PIN east_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 55.872 228.096 55.896 ;
    END
  END east_data[34]
  PIN east_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 56.064 228.096 56.088 ;
    END
  END east_data[35]
  PIN east_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 56.256 228.096 56.28 ;
    END
  END east_data[36]
  PIN east_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 56.448 228.096 56.472 ;
    END
  END east_data[37]
  PIN east_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 56.64 228.096 56.664 ;
    END
  END east_data[38]
  PIN east_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 56.832 228.096 56.856 ;
    END
  END east_data[39]
  PIN east_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 49.92 228.096 49.944 ;
    END
  END east_data[3]
  PIN east_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 57.024 228.096 57.048 ;
    END
  END east_data[40]
  PIN east_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 57.216 228.096 57.24 ;
    END
  END east_data[41]
  PIN east_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 57.408 228.096 57.432 ;
    END
  END east_data[42]
  PIN east_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 57.6 228.096 57.624 ;
    END
  END east_data[43]
  PIN east_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 57.792 228.096 57.816 ;
    END
  END east_data[44]
  PIN east_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 57.984 228.096 58.008 ;
    END
  END east_data[45]
  PIN east_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 58.176 228.096 58.2 ;
    END
  END east_data[46]
  PIN east_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 58.368 228.096 58.392 ;
    END
  END east_data[47]
  PIN east_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 58.56 228.096 58.584 ;
    END
  END east_data[48]
  PIN east_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 58.752 228.096 58.776 ;
    END
  END east_data[49]
  PIN east_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 50.112 228.096 50.136 ;
    END
  END east_data[4]
  PIN east_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 58.944 228.096 58.968 ;
    END
  END east_data[50]
  PIN east_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 59.136 228.096 59.16 ;
    END
  END east_data[51]
  PIN east_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 59.328 228.096 59.352 ;
    END
  END east_data[52]
  PIN east_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 59.52 228.096 59.544 ;
    END
  END east_data[53]
  PIN east_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 59.712 228.096 59.736 ;
    END
  END east_data[54]
  PIN east_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 59.904 228.096 59.928 ;
    END
  END east_data[55]
  PIN east_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 60.096 228.096 60.12 ;
    END
  END east_data[56]
  PIN east_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 60.288 228.096 60.312 ;
    END
  END east_data[57]
  PIN east_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 60.48 228.096 60.504 ;
    END
  END east_data[58]
  PIN east_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 60.672 228.096 60.696 ;
    END
  END east_data[59]
  PIN east_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 50.304 228.096 50.328 ;
    END
  END east_data[5]
  PIN east_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 60.864 228.096 60.888 ;
    END
  END east_data[60]
  PIN east_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 61.056 228.096 61.08 ;
    END
  END east_data[61]
  PIN east_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 61.248 228.096 61.272 ;
    END
  END east_data[62]
  PIN east_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 61.44 228.096 61.464 ;
    END
  END east_data[63]
  PIN east_data[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 61.632 228.096 61.656 ;
    END
  END east_data[64]
  PIN east_data[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 61.824 228.096 61.848 ;
    END
  END east_data[65]
  PIN east_data[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 62.016 228.096 62.04 ;
    END
  END east_data[66]
  PIN east_data[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 62.208 228.096 62.232 ;
    END
  END east_data[67]
  PIN east_data[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 62.4 228.096 62.424 ;
    END
  END east_data[68]
  PIN east_data[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 62.592 228.096 62.616 ;
    END
  END east_data[69]
  PIN east_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 50.496 228.096 50.52 ;
    END
  END east_data[6]
  PIN east_data[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 62.784 228.096 62.808 ;
    END
  END east_data[70]
  PIN east_data[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 62.976 228.096 63 ;
    END
  END east_data[71]
  PIN east_data[72]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 63.168 228.096 63.192 ;
    END
  END east_data[72]
  PIN east_data[73]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 63.36 228.096 63.384 ;
    END
  END east_data[73]
  PIN east_data[74]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 63.552 228.096 63.576 ;
    END
  END east_data[74]
  PIN east_data[75]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 63.744 228.096 63.768 ;
    END
  END east_data[75]
  PIN east_data[76]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 63.936 228.096 63.96 ;
    END
  END east_data[76]
  PIN east_data[77]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 64.128 228.096 64.152 ;
    END
  END east_data[77]
  PIN east_data[78]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 64.32 228.096 64.344 ;
    END
  END east_data[78]
  PIN east_data[79]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 64.512 228.096 64.536 ;
    END
  END east_data[79]
  PIN east_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 50.688 228.096 50.712 ;
    END
  END east_data[7]
  PIN east_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 50.88 228.096 50.904 ;
    END
  END east_data[8]
  PIN east_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  228.012 51.072 228.096 51.096 ;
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
        RECT  222.36 2.151 223.96 112.329 ;
        RECT  218.36 2.151 219.96 112.329 ;
        RECT  214.36 2.151 215.96 112.329 ;
        RECT  210.36 2.151 211.96 112.329 ;
        RECT  206.36 2.151 207.96 112.329 ;
        RECT  202.36 2.151 203.96 112.329 ;
        RECT  198.36 2.151 199.96 112.329 ;
        RECT  194.36 2.151 195.96 112.329 ;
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
        RECT  224.36 2.151 225.96 112.329 ;
        RECT  220.36 2.151 221.96 112.329 ;
        RECT  216.36 2.151 217.96 112.329 ;
        RECT  212.36 2.151 213.96 112.329 ;
        RECT  208.36 2.151 209.96 112.329 ;
        RECT  204.36 2.151 205.96 112.329 ;
        RECT  200.36 2.151 201.96 112.329 ;
        RECT  196.36 2.151 197.96 112.329 ;
        RECT  192.36 2.151 193.96 112.329 ;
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
     RECT  0 0 228.096 114.48 ;
    LAYER LVTP ;
     RECT  0 0 228.096 114.48 ;
    LAYER RVTN ;
     RECT  0 0 228.096 114.48 ;
    LAYER RVTP ;
     RECT  0 0 228.096 114.48 ;
    LAYER SLVTN ;
     RECT  0 0 228.096 114.48 ;
    LAYER SLVTP ;
     RECT  0 0 228.096 114.48 ;
    LAYER M1 ;
     RECT  0 0 228.096 114.48 ;
    LAYER M2 ;
     RECT  0 0 228.096 114.48 ;
    LAYER M3 ;
     RECT  0 0 228.096 114.48 ;
    LAYER M4 ;
     RECT  0 0 228.096 114.48 ;
    LAYER M5 ;
     RECT  0 0 228.096 114.48 ;
    LAYER M6 ;
     RECT  0 0 228.096 114.48 ;
    LAYER M7 ;
     RECT  0 0 228.096 114.48 ;
    LAYER M8 ;
     RECT  0 0 228.096 114.48 ;
    LAYER M9 ;
     RECT  0 0 228.096 114.48 ;
  END
END ocg
END LIBRARY
