VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO jute_rsg
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN jute_rsg 0 0 ;
  SIZE 222.912 BY 148.77 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.536 0 1.56 0.2 ;
    END
  END clk
  PIN m_axis_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 2.976 222.912 3 ;
    END
  END m_axis_tdata[0]
  PIN m_axis_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 3.936 222.912 3.96 ;
    END
  END m_axis_tdata[1]
  PIN m_axis_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 4.848 222.912 4.872 ;
    END
  END m_axis_tdata[2]
  PIN m_axis_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 5.76 222.912 5.784 ;
    END
  END m_axis_tdata[3]
  PIN m_axis_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 6.72 222.912 6.744 ;
    END
  END m_axis_tdata[4]
  PIN m_axis_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 7.632 222.912 7.656 ;
    END
  END m_axis_tdata[5]
  PIN m_axis_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 8.544 222.912 8.568 ;
    END
  END m_axis_tdata[6]
  PIN m_axis_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 9.504 222.912 9.528 ;
    END
  END m_axis_tdata[7]
  PIN m_axis_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 10.416 222.912 10.44 ;
    END
  END m_axis_tdata[8]
  PIN m_axis_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 11.328 222.912 11.352 ;
    END
  END m_axis_tdata[9]
  PIN m_axis_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 12.24 222.912 12.264 ;
    END
  END m_axis_tdata[10]
  PIN m_axis_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 13.2 222.912 13.224 ;
    END
  END m_axis_tdata[11]
  PIN m_axis_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 14.112 222.912 14.136 ;
    END
  END m_axis_tdata[12]
  PIN m_axis_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 15.024 222.912 15.048 ;
    END
  END m_axis_tdata[13]
  PIN m_axis_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 15.984 222.912 16.008 ;
    END
  END m_axis_tdata[14]
  PIN m_axis_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 16.896 222.912 16.92 ;
    END
  END m_axis_tdata[15]
  PIN m_axis_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 17.808 222.912 17.832 ;
    END
  END m_axis_tdata[16]
  PIN m_axis_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 18.768 222.912 18.792 ;
    END
  END m_axis_tdata[17]
  PIN m_axis_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 19.68 222.912 19.704 ;
    END
  END m_axis_tdata[18]
  PIN m_axis_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 20.592 222.912 20.616 ;
    END
  END m_axis_tdata[19]
  PIN m_axis_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 21.552 222.912 21.576 ;
    END
  END m_axis_tdata[20]
  PIN m_axis_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 22.464 222.912 22.488 ;
    END
  END m_axis_tdata[21]
  PIN m_axis_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 23.376 222.912 23.4 ;
    END
  END m_axis_tdata[22]
  PIN m_axis_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 24.336 222.912 24.36 ;
    END
  END m_axis_tdata[23]
  PIN m_axis_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 25.248 222.912 25.272 ;
    END
  END m_axis_tdata[24]
  PIN m_axis_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 26.16 222.912 26.184 ;
    END
  END m_axis_tdata[25]
  PIN m_axis_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 27.072 222.912 27.096 ;
    END
  END m_axis_tdata[26]
  PIN m_axis_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 28.032 222.912 28.056 ;
    END
  END m_axis_tdata[27]
  PIN m_axis_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 28.944 222.912 28.968 ;
    END
  END m_axis_tdata[28]
  PIN m_axis_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 29.856 222.912 29.88 ;
    END
  END m_axis_tdata[29]
  PIN m_axis_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 30.816 222.912 30.84 ;
    END
  END m_axis_tdata[30]
  PIN m_axis_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 31.728 222.912 31.752 ;
    END
  END m_axis_tdata[31]
  PIN m_axis_tdata[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 32.64 222.912 32.664 ;
    END
  END m_axis_tdata[32]
  PIN m_axis_tdata[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 33.6 222.912 33.624 ;
    END
  END m_axis_tdata[33]
  PIN m_axis_tdata[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 34.512 222.912 34.536 ;
    END
  END m_axis_tdata[34]
  PIN m_axis_tdata[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 35.424 222.912 35.448 ;
    END
  END m_axis_tdata[35]
  PIN m_axis_tdata[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 36.384 222.912 36.408 ;
    END
  END m_axis_tdata[36]
  PIN m_axis_tdata[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 37.296 222.912 37.32 ;
    END
  END m_axis_tdata[37]
  PIN m_axis_tdata[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 38.208 222.912 38.232 ;
    END
  END m_axis_tdata[38]
  PIN m_axis_tdata[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 39.168 222.912 39.192 ;
    END
  END m_axis_tdata[39]
  PIN m_axis_tdata[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 40.08 222.912 40.104 ;
    END
  END m_axis_tdata[40]
  PIN m_axis_tdata[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 40.992 222.912 41.016 ;
    END
  END m_axis_tdata[41]
  PIN m_axis_tdata[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 41.904 222.912 41.928 ;
    END
  END m_axis_tdata[42]
  PIN m_axis_tdata[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 42.864 222.912 42.888 ;
    END
  END m_axis_tdata[43]
  PIN m_axis_tdata[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 43.776 222.912 43.8 ;
    END
  END m_axis_tdata[44]
  PIN m_axis_tdata[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 44.688 222.912 44.712 ;
    END
  END m_axis_tdata[45]
  PIN m_axis_tdata[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 45.648 222.912 45.672 ;
    END
  END m_axis_tdata[46]
  PIN m_axis_tdata[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 46.56 222.912 46.584 ;
    END
  END m_axis_tdata[47]
  PIN m_axis_tdata[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 47.472 222.912 47.496 ;
    END
  END m_axis_tdata[48]
  PIN m_axis_tdata[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 48.432 222.912 48.456 ;
    END
  END m_axis_tdata[49]
  PIN m_axis_tdata[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 49.344 222.912 49.368 ;
    END
  END m_axis_tdata[50]
  PIN m_axis_tdata[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 50.256 222.912 50.28 ;
    END
  END m_axis_tdata[51]
  PIN m_axis_tdata[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 51.216 222.912 51.24 ;
    END
  END m_axis_tdata[52]
  PIN m_axis_tdata[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 52.128 222.912 52.152 ;
    END
  END m_axis_tdata[53]
  PIN m_axis_tdata[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 53.04 222.912 53.064 ;
    END
  END m_axis_tdata[54]
  PIN m_axis_tdata[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 54 222.912 54.024 ;
    END
  END m_axis_tdata[55]
  PIN m_axis_tdata[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 54.912 222.912 54.936 ;
    END
  END m_axis_tdata[56]
  PIN m_axis_tdata[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 55.824 222.912 55.848 ;
    END
  END m_axis_tdata[57]
  PIN m_axis_tdata[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 56.736 222.912 56.76 ;
    END
  END m_axis_tdata[58]
  PIN m_axis_tdata[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 57.696 222.912 57.72 ;
    END
  END m_axis_tdata[59]
  PIN m_axis_tdata[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 58.608 222.912 58.632 ;
    END
  END m_axis_tdata[60]
  PIN m_axis_tdata[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 59.52 222.912 59.544 ;
    END
  END m_axis_tdata[61]
  PIN m_axis_tdata[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 60.48 222.912 60.504 ;
    END
  END m_axis_tdata[62]
  PIN m_axis_tdata[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 61.392 222.912 61.416 ;
    END
  END m_axis_tdata[63]
  PIN m_axis_tdata[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 87.36 222.912 87.384 ;
    END
  END m_axis_tdata[64]
  PIN m_axis_tdata[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 88.272 222.912 88.296 ;
    END
  END m_axis_tdata[65]
  PIN m_axis_tdata[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 89.184 222.912 89.208 ;
    END
  END m_axis_tdata[66]
  PIN m_axis_tdata[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 90.144 222.912 90.168 ;
    END
  END m_axis_tdata[67]
  PIN m_axis_tdata[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 91.056 222.912 91.08 ;
    END
  END m_axis_tdata[68]
  PIN m_axis_tdata[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 91.968 222.912 91.992 ;
    END
  END m_axis_tdata[69]
  PIN m_axis_tdata[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 92.928 222.912 92.952 ;
    END
  END m_axis_tdata[70]
  PIN m_axis_tdata[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 93.84 222.912 93.864 ;
    END
  END m_axis_tdata[71]
  PIN m_axis_tdata[72]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 94.752 222.912 94.776 ;
    END
  END m_axis_tdata[72]
  PIN m_axis_tdata[73]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 95.712 222.912 95.736 ;
    END
  END m_axis_tdata[73]
  PIN m_axis_tdata[74]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 96.624 222.912 96.648 ;
    END
  END m_axis_tdata[74]
  PIN m_axis_tdata[75]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 97.536 222.912 97.56 ;
    END
  END m_axis_tdata[75]
  PIN m_axis_tdata[76]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 98.496 222.912 98.52 ;
    END
  END m_axis_tdata[76]
  PIN m_axis_tdata[77]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 99.408 222.912 99.432 ;
    END
  END m_axis_tdata[77]
  PIN m_axis_tdata[78]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 100.32 222.912 100.344 ;
    END
  END m_axis_tdata[78]
  PIN m_axis_tdata[79]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 101.28 222.912 101.304 ;
    END
  END m_axis_tdata[79]
  PIN m_axis_tdata[80]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 102.192 222.912 102.216 ;
    END
  END m_axis_tdata[80]
  PIN m_axis_tdata[81]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 103.104 222.912 103.128 ;
    END
  END m_axis_tdata[81]
  PIN m_axis_tdata[82]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 104.016 222.912 104.04 ;
    END
  END m_axis_tdata[82]
  PIN m_axis_tdata[83]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 104.976 222.912 105 ;
    END
  END m_axis_tdata[83]
  PIN m_axis_tdata[84]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 105.888 222.912 105.912 ;
    END
  END m_axis_tdata[84]
  PIN m_axis_tdata[85]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 106.8 222.912 106.824 ;
    END
  END m_axis_tdata[85]
  PIN m_axis_tdata[86]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 107.76 222.912 107.784 ;
    END
  END m_axis_tdata[86]
  PIN m_axis_tdata[87]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 108.672 222.912 108.696 ;
    END
  END m_axis_tdata[87]
  PIN m_axis_tdata[88]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 109.584 222.912 109.608 ;
    END
  END m_axis_tdata[88]
  PIN m_axis_tdata[89]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 110.544 222.912 110.568 ;
    END
  END m_axis_tdata[89]
  PIN m_axis_tdata[90]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 111.456 222.912 111.48 ;
    END
  END m_axis_tdata[90]
  PIN m_axis_tdata[91]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 112.368 222.912 112.392 ;
    END
  END m_axis_tdata[91]
  PIN m_axis_tdata[92]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 113.328 222.912 113.352 ;
    END
  END m_axis_tdata[92]
  PIN m_axis_tdata[93]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 114.24 222.912 114.264 ;
    END
  END m_axis_tdata[93]
  PIN m_axis_tdata[94]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 115.152 222.912 115.176 ;
    END
  END m_axis_tdata[94]
  PIN m_axis_tdata[95]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 116.112 222.912 116.136 ;
    END
  END m_axis_tdata[95]
  PIN m_axis_tdata[96]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 117.024 222.912 117.048 ;
    END
  END m_axis_tdata[96]
  PIN m_axis_tdata[97]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 117.936 222.912 117.96 ;
    END
  END m_axis_tdata[97]
  PIN m_axis_tdata[98]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 118.848 222.912 118.872 ;
    END
  END m_axis_tdata[98]
  PIN m_axis_tdata[99]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 119.808 222.912 119.832 ;
    END
  END m_axis_tdata[99]
  PIN m_axis_tdata[100]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 120.72 222.912 120.744 ;
    END
  END m_axis_tdata[100]
  PIN m_axis_tdata[101]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 121.632 222.912 121.656 ;
    END
  END m_axis_tdata[101]
  PIN m_axis_tdata[102]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 122.592 222.912 122.616 ;
    END
  END m_axis_tdata[102]
  PIN m_axis_tdata[103]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 123.504 222.912 123.528 ;
    END
  END m_axis_tdata[103]
  PIN m_axis_tdata[104]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 124.416 222.912 124.44 ;
    END
  END m_axis_tdata[104]
  PIN m_axis_tdata[105]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 125.376 222.912 125.4 ;
    END
  END m_axis_tdata[105]
  PIN m_axis_tdata[106]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 126.288 222.912 126.312 ;
    END
  END m_axis_tdata[106]
  PIN m_axis_tdata[107]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 127.2 222.912 127.224 ;
    END
  END m_axis_tdata[107]
  PIN m_axis_tdata[108]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 128.16 222.912 128.184 ;
    END
  END m_axis_tdata[108]
  PIN m_axis_tdata[109]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 129.072 222.912 129.096 ;
    END
  END m_axis_tdata[109]
  PIN m_axis_tdata[110]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 129.984 222.912 130.008 ;
    END
  END m_axis_tdata[110]
  PIN m_axis_tdata[111]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 130.944 222.912 130.968 ;
    END
  END m_axis_tdata[111]
  PIN m_axis_tdata[112]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 131.856 222.912 131.88 ;
    END
  END m_axis_tdata[112]
  PIN m_axis_tdata[113]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 132.768 222.912 132.792 ;
    END
  END m_axis_tdata[113]
  PIN m_axis_tdata[114]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 133.68 222.912 133.704 ;
    END
  END m_axis_tdata[114]
  PIN m_axis_tdata[115]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 134.64 222.912 134.664 ;
    END
  END m_axis_tdata[115]
  PIN m_axis_tdata[116]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 135.552 222.912 135.576 ;
    END
  END m_axis_tdata[116]
  PIN m_axis_tdata[117]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 136.464 222.912 136.488 ;
    END
  END m_axis_tdata[117]
  PIN m_axis_tdata[118]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 137.424 222.912 137.448 ;
    END
  END m_axis_tdata[118]
  PIN m_axis_tdata[119]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 138.336 222.912 138.36 ;
    END
  END m_axis_tdata[119]
  PIN m_axis_tdata[120]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 139.248 222.912 139.272 ;
    END
  END m_axis_tdata[120]
  PIN m_axis_tdata[121]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 140.208 222.912 140.232 ;
    END
  END m_axis_tdata[121]
  PIN m_axis_tdata[122]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 141.12 222.912 141.144 ;
    END
  END m_axis_tdata[122]
  PIN m_axis_tdata[123]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 142.032 222.912 142.056 ;
    END
  END m_axis_tdata[123]
  PIN m_axis_tdata[124]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 142.992 222.912 143.016 ;
    END
  END m_axis_tdata[124]
  PIN m_axis_tdata[125]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 143.904 222.912 143.928 ;
    END
  END m_axis_tdata[125]
  PIN m_axis_tdata[126]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 144.816 222.912 144.84 ;
    END
  END m_axis_tdata[126]
  PIN m_axis_tdata[127]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 145.776 222.912 145.8 ;
    END
  END m_axis_tdata[127]
  PIN m_axis_tkeep[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 72.528 222.912 72.552 ;
    END
  END m_axis_tkeep[0]
  PIN m_axis_tkeep[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 73.44 222.912 73.464 ;
    END
  END m_axis_tkeep[1]
  PIN m_axis_tkeep[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 74.352 222.912 74.376 ;
    END
  END m_axis_tkeep[2]
  PIN m_axis_tkeep[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 75.312 222.912 75.336 ;
    END
  END m_axis_tkeep[3]
  PIN m_axis_tkeep[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 76.224 222.912 76.248 ;
    END
  END m_axis_tkeep[4]
  PIN m_axis_tkeep[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 77.136 222.912 77.16 ;
    END
  END m_axis_tkeep[5]
  PIN m_axis_tkeep[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 78.096 222.912 78.12 ;
    END
  END m_axis_tkeep[6]
  PIN m_axis_tkeep[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 79.008 222.912 79.032 ;
    END
  END m_axis_tkeep[7]
  PIN m_axis_tkeep[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 79.92 222.912 79.944 ;
    END
  END m_axis_tkeep[8]
  PIN m_axis_tkeep[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 80.88 222.912 80.904 ;
    END
  END m_axis_tkeep[9]
  PIN m_axis_tkeep[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 81.792 222.912 81.816 ;
    END
  END m_axis_tkeep[10]
  PIN m_axis_tkeep[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 82.704 222.912 82.728 ;
    END
  END m_axis_tkeep[11]
  PIN m_axis_tkeep[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 83.664 222.912 83.688 ;
    END
  END m_axis_tkeep[12]
  PIN m_axis_tkeep[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 84.576 222.912 84.6 ;
    END
  END m_axis_tkeep[13]
  PIN m_axis_tkeep[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 85.488 222.912 85.512 ;
    END
  END m_axis_tkeep[14]
  PIN m_axis_tkeep[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 86.448 222.912 86.472 ;
    END
  END m_axis_tkeep[15]
  PIN m_axis_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 64.176 222.912 64.2 ;
    END
  END m_axis_tlast
  PIN m_axis_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 63.264 222.912 63.288 ;
    END
  END m_axis_tready
  PIN m_axis_tuser[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 65.088 222.912 65.112 ;
    END
  END m_axis_tuser[0]
  PIN m_axis_tuser[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 66.048 222.912 66.072 ;
    END
  END m_axis_tuser[1]
  PIN m_axis_tuser[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 66.96 222.912 66.984 ;
    END
  END m_axis_tuser[2]
  PIN m_axis_tuser[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 67.872 222.912 67.896 ;
    END
  END m_axis_tuser[3]
  PIN m_axis_tuser[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 68.832 222.912 68.856 ;
    END
  END m_axis_tuser[4]
  PIN m_axis_tuser[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 69.744 222.912 69.768 ;
    END
  END m_axis_tuser[5]
  PIN m_axis_tuser[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 70.656 222.912 70.68 ;
    END
  END m_axis_tuser[6]
  PIN m_axis_tuser[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 71.616 222.912 71.64 ;
    END
  END m_axis_tuser[7]
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 222.712 62.304 222.912 62.328 ;
    END
  END m_axis_tvalid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 3.696 0.2 3.72 ;
    END
  END rst_n
  PIN s_axis_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 12.96 0.2 12.984 ;
    END
  END s_axis_tdata[0]
  PIN s_axis_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 15.264 0.2 15.288 ;
    END
  END s_axis_tdata[1]
  PIN s_axis_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 17.616 0.2 17.64 ;
    END
  END s_axis_tdata[2]
  PIN s_axis_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 19.92 0.2 19.944 ;
    END
  END s_axis_tdata[3]
  PIN s_axis_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 22.224 0.2 22.248 ;
    END
  END s_axis_tdata[4]
  PIN s_axis_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 24.528 0.2 24.552 ;
    END
  END s_axis_tdata[5]
  PIN s_axis_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 26.88 0.2 26.904 ;
    END
  END s_axis_tdata[6]
  PIN s_axis_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 29.184 0.2 29.208 ;
    END
  END s_axis_tdata[7]
  PIN s_axis_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 31.488 0.2 31.512 ;
    END
  END s_axis_tdata[8]
  PIN s_axis_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 33.84 0.2 33.864 ;
    END
  END s_axis_tdata[9]
  PIN s_axis_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 36.144 0.2 36.168 ;
    END
  END s_axis_tdata[10]
  PIN s_axis_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 38.448 0.2 38.472 ;
    END
  END s_axis_tdata[11]
  PIN s_axis_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 40.8 0.2 40.824 ;
    END
  END s_axis_tdata[12]
  PIN s_axis_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 43.104 0.2 43.128 ;
    END
  END s_axis_tdata[13]
  PIN s_axis_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 45.408 0.2 45.432 ;
    END
  END s_axis_tdata[14]
  PIN s_axis_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 47.712 0.2 47.736 ;
    END
  END s_axis_tdata[15]
  PIN s_axis_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 50.064 0.2 50.088 ;
    END
  END s_axis_tdata[16]
  PIN s_axis_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 52.368 0.2 52.392 ;
    END
  END s_axis_tdata[17]
  PIN s_axis_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 54.672 0.2 54.696 ;
    END
  END s_axis_tdata[18]
  PIN s_axis_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 57.024 0.2 57.048 ;
    END
  END s_axis_tdata[19]
  PIN s_axis_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 59.328 0.2 59.352 ;
    END
  END s_axis_tdata[20]
  PIN s_axis_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 61.632 0.2 61.656 ;
    END
  END s_axis_tdata[21]
  PIN s_axis_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 63.984 0.2 64.008 ;
    END
  END s_axis_tdata[22]
  PIN s_axis_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 66.288 0.2 66.312 ;
    END
  END s_axis_tdata[23]
  PIN s_axis_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 68.592 0.2 68.616 ;
    END
  END s_axis_tdata[24]
  PIN s_axis_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 70.896 0.2 70.92 ;
    END
  END s_axis_tdata[25]
  PIN s_axis_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 73.248 0.2 73.272 ;
    END
  END s_axis_tdata[26]
  PIN s_axis_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 75.552 0.2 75.576 ;
    END
  END s_axis_tdata[27]
  PIN s_axis_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 77.856 0.2 77.88 ;
    END
  END s_axis_tdata[28]
  PIN s_axis_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 80.208 0.2 80.232 ;
    END
  END s_axis_tdata[29]
  PIN s_axis_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 82.512 0.2 82.536 ;
    END
  END s_axis_tdata[30]
  PIN s_axis_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 84.816 0.2 84.84 ;
    END
  END s_axis_tdata[31]
  PIN s_axis_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 8.304 0.2 8.328 ;
    END
  END s_axis_tlast
  PIN s_axis_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 10.656 0.2 10.68 ;
    END
  END s_axis_tready
  PIN s_axis_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 6 0.2 6.024 ;
    END
  END s_axis_tvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6 0 6.024 0.2 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.952 0 11.976 0.2 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.928 0 14.952 0.2 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 17.904 0 17.928 0.2 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.88 0 20.904 0.2 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 23.808 0 23.832 0.2 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 26.784 0 26.808 0.2 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 29.76 0 29.784 0.2 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 32.736 0 32.76 0.2 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 35.712 0 35.736 0.2 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 38.688 0 38.712 0.2 ;
    END
  END scan_in[9]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 41.616 0 41.64 0.2 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 44.592 0 44.616 0.2 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 47.568 0 47.592 0.2 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 50.544 0 50.568 0.2 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 53.52 0 53.544 0.2 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 56.496 0 56.52 0.2 ;
    END
  END scan_in[15]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 172.416 0 172.44 0.2 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 175.488 0 175.512 0.2 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 178.608 0 178.632 0.2 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 181.68 0 181.704 0.2 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 184.752 0 184.776 0.2 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 187.872 0 187.896 0.2 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 190.944 0 190.968 0.2 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 194.064 0 194.088 0.2 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 197.136 0 197.16 0.2 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 200.256 0 200.28 0.2 ;
    END
  END scan_out[9]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 203.328 0 203.352 0.2 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 206.448 0 206.472 0.2 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 209.52 0 209.544 0.2 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 212.64 0 212.664 0.2 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 215.712 0 215.736 0.2 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 218.832 0 218.856 0.2 ;
    END
  END scan_out[15]
  PIN stat_error
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 87.12 0.2 87.144 ;
    END
  END stat_error
  PIN stat_error_code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 89.472 0.2 89.496 ;
    END
  END stat_error_code[0]
  PIN stat_error_code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 91.776 0.2 91.8 ;
    END
  END stat_error_code[1]
  PIN stat_error_code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 94.08 0.2 94.104 ;
    END
  END stat_error_code[2]
  PIN stat_idle
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 96.432 0.2 96.456 ;
    END
  END stat_idle
  PIN stat_set_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 98.736 0.2 98.76 ;
    END
  END stat_set_valid[0]
  PIN stat_set_valid[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 101.04 0.2 101.064 ;
    END
  END stat_set_valid[1]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.976 0 9 0.2 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 14.74 5.17 16.34 21.17 ;
        RECT 14.74 45.17 16.34 61.17 ;
        RECT 14.74 85.17 16.34 101.17 ;
        RECT 14.74 125.17 16.34 141.17 ;
        RECT 54.74 5.17 56.34 21.17 ;
        RECT 54.74 45.17 56.34 61.17 ;
        RECT 54.74 85.17 56.34 101.17 ;
        RECT 54.74 125.17 56.34 141.17 ;
        RECT 94.74 5.17 96.34 21.17 ;
        RECT 94.74 45.17 96.34 61.17 ;
        RECT 94.74 85.17 96.34 101.17 ;
        RECT 94.74 125.17 96.34 141.17 ;
        RECT 134.74 5.17 136.34 21.17 ;
        RECT 134.74 45.17 136.34 61.17 ;
        RECT 134.74 85.17 136.34 101.17 ;
        RECT 134.74 125.17 136.34 141.17 ;
        RECT 174.74 5.17 176.34 21.17 ;
        RECT 174.74 45.17 176.34 61.17 ;
        RECT 174.74 85.17 176.34 101.17 ;
        RECT 174.74 125.17 176.34 141.17 ;
        RECT 214.74 5.17 216.34 21.17 ;
        RECT 214.74 45.17 216.34 61.17 ;
        RECT 214.74 85.17 216.34 101.17 ;
        RECT 214.74 125.17 216.34 141.17 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 4.74 5.17 6.34 21.17 ;
        RECT 4.74 45.17 6.34 61.17 ;
        RECT 4.74 85.17 6.34 101.17 ;
        RECT 4.74 125.17 6.34 141.17 ;
        RECT 44.74 5.17 46.34 21.17 ;
        RECT 44.74 45.17 46.34 61.17 ;
        RECT 44.74 85.17 46.34 101.17 ;
        RECT 44.74 125.17 46.34 141.17 ;
        RECT 84.74 5.17 86.34 21.17 ;
        RECT 84.74 45.17 86.34 61.17 ;
        RECT 84.74 85.17 86.34 101.17 ;
        RECT 84.74 125.17 86.34 141.17 ;
        RECT 124.74 5.17 126.34 21.17 ;
        RECT 124.74 45.17 126.34 61.17 ;
        RECT 124.74 85.17 126.34 101.17 ;
        RECT 124.74 125.17 126.34 141.17 ;
        RECT 164.74 5.17 166.34 21.17 ;
        RECT 164.74 45.17 166.34 61.17 ;
        RECT 164.74 85.17 166.34 101.17 ;
        RECT 164.74 125.17 166.34 141.17 ;
        RECT 204.74 5.17 206.34 21.17 ;
        RECT 204.74 45.17 206.34 61.17 ;
        RECT 204.74 85.17 206.34 101.17 ;
        RECT 204.74 125.17 206.34 141.17 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 222.912 148.77 ;
    LAYER M2 ;
      RECT 0 0 222.912 148.77 ;
    LAYER M3 ;
      RECT 0 0 222.912 148.77 ;
    LAYER M4 ;
      RECT 0 0 222.912 148.77 ;
    LAYER M5 ;
      RECT 0 0 222.912 148.77 ;
    LAYER M6 ;
      RECT 0 0 222.912 148.77 ;
    LAYER M7 ;
      RECT 0 0 222.912 148.77 ;
    LAYER M8 ;
      RECT 4.74 4.74 215.812 6.34 ;
      RECT 4.74 24.74 215.812 26.34 ;
      RECT 4.74 44.74 215.812 46.34 ;
      RECT 4.74 64.74 215.812 66.34 ;
      RECT 4.74 84.74 215.812 86.34 ;
      RECT 4.74 104.74 215.812 106.34 ;
      RECT 4.74 124.74 215.812 126.34 ;
      RECT 4.74 144.74 215.812 146.34 ;
      RECT 10.268 14.74 220.812 16.34 ;
      RECT 10.268 34.74 220.812 36.34 ;
      RECT 10.268 54.74 220.812 56.34 ;
      RECT 10.268 74.74 220.812 76.34 ;
      RECT 10.268 94.74 220.812 96.34 ;
      RECT 10.268 114.74 220.812 116.34 ;
      RECT 10.268 134.74 220.812 136.34 ;
    LAYER M9 ;
      RECT 14.74 0.531 16.34 5.17 ;
      RECT 14.74 21.17 16.34 45.17 ;
      RECT 14.74 61.17 16.34 85.17 ;
      RECT 14.74 101.17 16.34 125.17 ;
      RECT 14.74 141.17 16.34 148.239 ;
      RECT 34.74 0.531 36.34 148.239 ;
      RECT 54.74 0.531 56.34 5.17 ;
      RECT 54.74 21.17 56.34 45.17 ;
      RECT 54.74 61.17 56.34 85.17 ;
      RECT 54.74 101.17 56.34 125.17 ;
      RECT 54.74 141.17 56.34 148.239 ;
      RECT 74.74 0.531 76.34 148.239 ;
      RECT 94.74 0.531 96.34 5.17 ;
      RECT 94.74 21.17 96.34 45.17 ;
      RECT 94.74 61.17 96.34 85.17 ;
      RECT 94.74 101.17 96.34 125.17 ;
      RECT 94.74 141.17 96.34 148.239 ;
      RECT 114.74 0.531 116.34 148.239 ;
      RECT 134.74 0.531 136.34 5.17 ;
      RECT 134.74 21.17 136.34 45.17 ;
      RECT 134.74 61.17 136.34 85.17 ;
      RECT 134.74 101.17 136.34 125.17 ;
      RECT 134.74 141.17 136.34 148.239 ;
      RECT 154.74 0.531 156.34 148.239 ;
      RECT 174.74 0.531 176.34 5.17 ;
      RECT 174.74 21.17 176.34 45.17 ;
      RECT 174.74 61.17 176.34 85.17 ;
      RECT 174.74 101.17 176.34 125.17 ;
      RECT 174.74 141.17 176.34 148.239 ;
      RECT 194.74 0.531 196.34 148.239 ;
      RECT 214.74 0.531 216.34 5.17 ;
      RECT 214.74 21.17 216.34 45.17 ;
      RECT 214.74 61.17 216.34 85.17 ;
      RECT 214.74 101.17 216.34 125.17 ;
      RECT 214.74 141.17 216.34 148.239 ;
      RECT 4.74 0.531 6.34 5.17 ;
      RECT 4.74 21.17 6.34 45.17 ;
      RECT 4.74 61.17 6.34 85.17 ;
      RECT 4.74 101.17 6.34 125.17 ;
      RECT 4.74 141.17 6.34 148.239 ;
      RECT 24.74 0.531 26.34 148.239 ;
      RECT 44.74 0.531 46.34 5.17 ;
      RECT 44.74 21.17 46.34 45.17 ;
      RECT 44.74 61.17 46.34 85.17 ;
      RECT 44.74 101.17 46.34 125.17 ;
      RECT 44.74 141.17 46.34 148.239 ;
      RECT 64.74 0.531 66.34 148.239 ;
      RECT 84.74 0.531 86.34 5.17 ;
      RECT 84.74 21.17 86.34 45.17 ;
      RECT 84.74 61.17 86.34 85.17 ;
      RECT 84.74 101.17 86.34 125.17 ;
      RECT 84.74 141.17 86.34 148.239 ;
      RECT 104.74 0.531 106.34 148.239 ;
      RECT 124.74 0.531 126.34 5.17 ;
      RECT 124.74 21.17 126.34 45.17 ;
      RECT 124.74 61.17 126.34 85.17 ;
      RECT 124.74 101.17 126.34 125.17 ;
      RECT 124.74 141.17 126.34 148.239 ;
      RECT 144.74 0.531 146.34 148.239 ;
      RECT 164.74 0.531 166.34 5.17 ;
      RECT 164.74 21.17 166.34 45.17 ;
      RECT 164.74 61.17 166.34 85.17 ;
      RECT 164.74 101.17 166.34 125.17 ;
      RECT 164.74 141.17 166.34 148.239 ;
      RECT 184.74 0.531 186.34 148.239 ;
      RECT 204.74 0.531 206.34 5.17 ;
      RECT 204.74 21.17 206.34 45.17 ;
      RECT 204.74 61.17 206.34 85.17 ;
      RECT 204.74 101.17 206.34 125.17 ;
      RECT 204.74 141.17 206.34 148.239 ;
  END
END jute_rsg

END LIBRARY
