# Written by 'make handoff' from the final layout. Do not edit.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO chest
  FOREIGN chest 0 0 ;
  CLASS BLOCK ;
  SIZE 250.56 BY 168.48 ;
  PIN cfg_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  159.456 0 159.48 0.084 ;
    END
  END cfg_ack
  PIN cfg_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.24 0 150.264 0.084 ;
    END
  END cfg_addr[0]
  PIN cfg_addr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.16 0 152.184 0.084 ;
    END
  END cfg_addr[10]
  PIN cfg_addr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.352 0 152.376 0.084 ;
    END
  END cfg_addr[11]
  PIN cfg_addr[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.544 0 152.568 0.084 ;
    END
  END cfg_addr[12]
  PIN cfg_addr[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.736 0 152.76 0.084 ;
    END
  END cfg_addr[13]
  PIN cfg_addr[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.928 0 152.952 0.084 ;
    END
  END cfg_addr[14]
  PIN cfg_addr[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.12 0 153.144 0.084 ;
    END
  END cfg_addr[15]
  PIN cfg_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.432 0 150.456 0.084 ;
    END
  END cfg_addr[1]
  PIN cfg_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.624 0 150.648 0.084 ;
    END
  END cfg_addr[2]
  PIN cfg_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.816 0 150.84 0.084 ;
    END
  END cfg_addr[3]
  PIN cfg_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.008 0 151.032 0.084 ;
    END
  END cfg_addr[4]
  PIN cfg_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.2 0 151.224 0.084 ;
    END
  END cfg_addr[5]
  PIN cfg_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.392 0 151.416 0.084 ;
    END
  END cfg_addr[6]
  PIN cfg_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.584 0 151.608 0.084 ;
    END
  END cfg_addr[7]
  PIN cfg_addr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.776 0 151.8 0.084 ;
    END
  END cfg_addr[8]
  PIN cfg_addr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.968 0 151.992 0.084 ;
    END
  END cfg_addr[9]
  PIN cfg_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.472 0 149.496 0.084 ;
    END
  END cfg_clk
  PIN cfg_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  159.648 0 159.672 0.084 ;
    END
  END cfg_rdata[0]
  PIN cfg_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.568 0 161.592 0.084 ;
    END
  END cfg_rdata[10]
  PIN cfg_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.76 0 161.784 0.084 ;
    END
  END cfg_rdata[11]
  PIN cfg_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.952 0 161.976 0.084 ;
    END
  END cfg_rdata[12]
  PIN cfg_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.144 0 162.168 0.084 ;
    END
  END cfg_rdata[13]
  PIN cfg_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.336 0 162.36 0.084 ;
    END
  END cfg_rdata[14]
  PIN cfg_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.528 0 162.552 0.084 ;
    END
  END cfg_rdata[15]
  PIN cfg_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.72 0 162.744 0.084 ;
    END
  END cfg_rdata[16]
  PIN cfg_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.912 0 162.936 0.084 ;
    END
  END cfg_rdata[17]
  PIN cfg_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.104 0 163.128 0.084 ;
    END
  END cfg_rdata[18]
  PIN cfg_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.296 0 163.32 0.084 ;
    END
  END cfg_rdata[19]
  PIN cfg_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  159.84 0 159.864 0.084 ;
    END
  END cfg_rdata[1]
  PIN cfg_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.488 0 163.512 0.084 ;
    END
  END cfg_rdata[20]
  PIN cfg_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.68 0 163.704 0.084 ;
    END
  END cfg_rdata[21]
  PIN cfg_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.872 0 163.896 0.084 ;
    END
  END cfg_rdata[22]
  PIN cfg_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.064 0 164.088 0.084 ;
    END
  END cfg_rdata[23]
  PIN cfg_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.256 0 164.28 0.084 ;
    END
  END cfg_rdata[24]
  PIN cfg_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.448 0 164.472 0.084 ;
    END
  END cfg_rdata[25]
  PIN cfg_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.64 0 164.664 0.084 ;
    END
  END cfg_rdata[26]
  PIN cfg_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.832 0 164.856 0.084 ;
    END
  END cfg_rdata[27]
  PIN cfg_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.024 0 165.048 0.084 ;
    END
  END cfg_rdata[28]
  PIN cfg_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.216 0 165.24 0.084 ;
    END
  END cfg_rdata[29]
  PIN cfg_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.032 0 160.056 0.084 ;
    END
  END cfg_rdata[2]
  PIN cfg_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.408 0 165.432 0.084 ;
    END
  END cfg_rdata[30]
  PIN cfg_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.6 0 165.624 0.084 ;
    END
  END cfg_rdata[31]
  PIN cfg_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.224 0 160.248 0.084 ;
    END
  END cfg_rdata[3]
  PIN cfg_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.416 0 160.44 0.084 ;
    END
  END cfg_rdata[4]
  PIN cfg_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.608 0 160.632 0.084 ;
    END
  END cfg_rdata[5]
  PIN cfg_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.8 0 160.824 0.084 ;
    END
  END cfg_rdata[6]
  PIN cfg_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.992 0 161.016 0.084 ;
    END
  END cfg_rdata[7]
  PIN cfg_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.184 0 161.208 0.084 ;
    END
  END cfg_rdata[8]
  PIN cfg_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.376 0 161.4 0.084 ;
    END
  END cfg_rdata[9]
  PIN cfg_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.856 0 149.88 0.084 ;
    END
  END cfg_req
  PIN cfg_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.664 0 149.688 0.084 ;
    END
  END cfg_rst_n
  PIN cfg_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.312 0 153.336 0.084 ;
    END
  END cfg_wdata[0]
  PIN cfg_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.232 0 155.256 0.084 ;
    END
  END cfg_wdata[10]
  PIN cfg_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.424 0 155.448 0.084 ;
    END
  END cfg_wdata[11]
  PIN cfg_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.616 0 155.64 0.084 ;
    END
  END cfg_wdata[12]
  PIN cfg_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.808 0 155.832 0.084 ;
    END
  END cfg_wdata[13]
  PIN cfg_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156 0 156.024 0.084 ;
    END
  END cfg_wdata[14]
  PIN cfg_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.192 0 156.216 0.084 ;
    END
  END cfg_wdata[15]
  PIN cfg_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.384 0 156.408 0.084 ;
    END
  END cfg_wdata[16]
  PIN cfg_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.576 0 156.6 0.084 ;
    END
  END cfg_wdata[17]
  PIN cfg_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.768 0 156.792 0.084 ;
    END
  END cfg_wdata[18]
  PIN cfg_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.96 0 156.984 0.084 ;
    END
  END cfg_wdata[19]
  PIN cfg_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.504 0 153.528 0.084 ;
    END
  END cfg_wdata[1]
  PIN cfg_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.152 0 157.176 0.084 ;
    END
  END cfg_wdata[20]
  PIN cfg_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.344 0 157.368 0.084 ;
    END
  END cfg_wdata[21]
  PIN cfg_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.536 0 157.56 0.084 ;
    END
  END cfg_wdata[22]
  PIN cfg_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.728 0 157.752 0.084 ;
    END
  END cfg_wdata[23]
  PIN cfg_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.92 0 157.944 0.084 ;
    END
  END cfg_wdata[24]
  PIN cfg_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.112 0 158.136 0.084 ;
    END
  END cfg_wdata[25]
  PIN cfg_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.304 0 158.328 0.084 ;
    END
  END cfg_wdata[26]
  PIN cfg_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.496 0 158.52 0.084 ;
    END
  END cfg_wdata[27]
  PIN cfg_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.688 0 158.712 0.084 ;
    END
  END cfg_wdata[28]
  PIN cfg_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.88 0 158.904 0.084 ;
    END
  END cfg_wdata[29]
  PIN cfg_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.696 0 153.72 0.084 ;
    END
  END cfg_wdata[2]
  PIN cfg_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  159.072 0 159.096 0.084 ;
    END
  END cfg_wdata[30]
  PIN cfg_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  159.264 0 159.288 0.084 ;
    END
  END cfg_wdata[31]
  PIN cfg_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.888 0 153.912 0.084 ;
    END
  END cfg_wdata[3]
  PIN cfg_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.08 0 154.104 0.084 ;
    END
  END cfg_wdata[4]
  PIN cfg_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.272 0 154.296 0.084 ;
    END
  END cfg_wdata[5]
  PIN cfg_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.464 0 154.488 0.084 ;
    END
  END cfg_wdata[6]
  PIN cfg_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.656 0 154.68 0.084 ;
    END
  END cfg_wdata[7]
  PIN cfg_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.848 0 154.872 0.084 ;
    END
  END cfg_wdata[8]
  PIN cfg_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.04 0 155.064 0.084 ;
    END
  END cfg_wdata[9]
  PIN cfg_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.048 0 150.072 0.084 ;
    END
  END cfg_write
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.088 0 149.112 0.084 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.28 0 149.304 0.084 ;
    END
  END core_rst_n
  PIN est_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 50.976 250.56 51 ;
    END
  END est_data[0]
  PIN est_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 49.056 250.56 49.08 ;
    END
  END est_data[10]
  PIN est_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 48.864 250.56 48.888 ;
    END
  END est_data[11]
  PIN est_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 48.672 250.56 48.696 ;
    END
  END est_data[12]
  PIN est_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 48.48 250.56 48.504 ;
    END
  END est_data[13]
  PIN est_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 48.288 250.56 48.312 ;
    END
  END est_data[14]
  PIN est_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 48.096 250.56 48.12 ;
    END
  END est_data[15]
  PIN est_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 47.904 250.56 47.928 ;
    END
  END est_data[16]
  PIN est_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 47.712 250.56 47.736 ;
    END
  END est_data[17]
  PIN est_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 47.52 250.56 47.544 ;
    END
  END est_data[18]
  PIN est_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 47.328 250.56 47.352 ;
    END
  END est_data[19]
  PIN est_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 50.784 250.56 50.808 ;
    END
  END est_data[1]
  PIN est_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 47.136 250.56 47.16 ;
    END
  END est_data[20]
  PIN est_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 46.944 250.56 46.968 ;
    END
  END est_data[21]
  PIN est_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 46.752 250.56 46.776 ;
    END
  END est_data[22]
  PIN est_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 46.56 250.56 46.584 ;
    END
  END est_data[23]
  PIN est_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 46.368 250.56 46.392 ;
    END
  END est_data[24]
  PIN est_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 46.176 250.56 46.2 ;
    END
  END est_data[25]
  PIN est_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 45.984 250.56 46.008 ;
    END
  END est_data[26]
  PIN est_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 45.792 250.56 45.816 ;
    END
  END est_data[27]
  PIN est_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 45.6 250.56 45.624 ;
    END
  END est_data[28]
  PIN est_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 45.408 250.56 45.432 ;
    END
  END est_data[29]
  PIN est_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 50.592 250.56 50.616 ;
    END
  END est_data[2]
  PIN est_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 45.216 250.56 45.24 ;
    END
  END est_data[30]
  PIN est_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 45.024 250.56 45.048 ;
    END
  END est_data[31]
  PIN est_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 44.832 250.56 44.856 ;
    END
  END est_data[32]
  PIN est_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 44.64 250.56 44.664 ;
    END
  END est_data[33]
  PIN est_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 44.448 250.56 44.472 ;
    END
  END est_data[34]
  PIN est_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 44.256 250.56 44.28 ;
    END
  END est_data[35]
  PIN est_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 44.064 250.56 44.088 ;
    END
  END est_data[36]
  PIN est_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 43.872 250.56 43.896 ;
    END
  END est_data[37]
  PIN est_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 43.68 250.56 43.704 ;
    END
  END est_data[38]
  PIN est_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 43.488 250.56 43.512 ;
    END
  END est_data[39]
  PIN est_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 50.4 250.56 50.424 ;
    END
  END est_data[3]
  PIN est_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 43.296 250.56 43.32 ;
    END
  END est_data[40]
  PIN est_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 43.104 250.56 43.128 ;
    END
  END est_data[41]
  PIN est_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 42.912 250.56 42.936 ;
    END
  END est_data[42]
  PIN est_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 42.72 250.56 42.744 ;
    END
  END est_data[43]
  PIN est_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 42.528 250.56 42.552 ;
    END
  END est_data[44]
  PIN est_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 42.336 250.56 42.36 ;
    END
  END est_data[45]
  PIN est_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 42.144 250.56 42.168 ;
    END
  END est_data[46]
  PIN est_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 41.952 250.56 41.976 ;
    END
  END est_data[47]
  PIN est_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 41.76 250.56 41.784 ;
    END
  END est_data[48]
  PIN est_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 41.568 250.56 41.592 ;
    END
  END est_data[49]
  PIN est_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 50.208 250.56 50.232 ;
    END
  END est_data[4]
  PIN est_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 41.376 250.56 41.4 ;
    END
  END est_data[50]
  PIN est_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 41.184 250.56 41.208 ;
    END
  END est_data[51]
  PIN est_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 40.992 250.56 41.016 ;
    END
  END est_data[52]
  PIN est_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 40.8 250.56 40.824 ;
    END
  END est_data[53]
  PIN est_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 40.608 250.56 40.632 ;
    END
  END est_data[54]
  PIN est_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 40.416 250.56 40.44 ;
    END
  END est_data[55]
  PIN est_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 40.224 250.56 40.248 ;
    END
  END est_data[56]
  PIN est_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 40.032 250.56 40.056 ;
    END
  END est_data[57]
  PIN est_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 39.84 250.56 39.864 ;
    END
  END est_data[58]
  PIN est_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 39.648 250.56 39.672 ;
    END
  END est_data[59]
  PIN est_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 50.016 250.56 50.04 ;
    END
  END est_data[5]
  PIN est_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 39.456 250.56 39.48 ;
    END
  END est_data[60]
  PIN est_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 39.264 250.56 39.288 ;
    END
  END est_data[61]
  PIN est_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 39.072 250.56 39.096 ;
    END
  END est_data[62]
  PIN est_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 38.88 250.56 38.904 ;
    END
  END est_data[63]
  PIN est_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 49.824 250.56 49.848 ;
    END
  END est_data[6]
  PIN est_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 49.632 250.56 49.656 ;
    END
  END est_data[7]
  PIN est_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 49.44 250.56 49.464 ;
    END
  END est_data[8]
  PIN est_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 49.248 250.56 49.272 ;
    END
  END est_data[9]
  PIN est_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 51.168 250.56 51.192 ;
    END
  END est_ready
  PIN est_subcarrier[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 37.152 250.56 37.176 ;
    END
  END est_subcarrier[0]
  PIN est_subcarrier[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 35.232 250.56 35.256 ;
    END
  END est_subcarrier[10]
  PIN est_subcarrier[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 36.96 250.56 36.984 ;
    END
  END est_subcarrier[1]
  PIN est_subcarrier[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 36.768 250.56 36.792 ;
    END
  END est_subcarrier[2]
  PIN est_subcarrier[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 36.576 250.56 36.6 ;
    END
  END est_subcarrier[3]
  PIN est_subcarrier[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 36.384 250.56 36.408 ;
    END
  END est_subcarrier[4]
  PIN est_subcarrier[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 36.192 250.56 36.216 ;
    END
  END est_subcarrier[5]
  PIN est_subcarrier[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 36 250.56 36.024 ;
    END
  END est_subcarrier[6]
  PIN est_subcarrier[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 35.808 250.56 35.832 ;
    END
  END est_subcarrier[7]
  PIN est_subcarrier[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 35.616 250.56 35.64 ;
    END
  END est_subcarrier[8]
  PIN est_subcarrier[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 35.424 250.56 35.448 ;
    END
  END est_subcarrier[9]
  PIN est_symbol[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 38.688 250.56 38.712 ;
    END
  END est_symbol[0]
  PIN est_symbol[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 38.496 250.56 38.52 ;
    END
  END est_symbol[1]
  PIN est_symbol[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 38.304 250.56 38.328 ;
    END
  END est_symbol[2]
  PIN est_symbol[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 38.112 250.56 38.136 ;
    END
  END est_symbol[3]
  PIN est_symbol[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 37.92 250.56 37.944 ;
    END
  END est_symbol[4]
  PIN est_symbol[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 37.728 250.56 37.752 ;
    END
  END est_symbol[5]
  PIN est_symbol[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 37.536 250.56 37.56 ;
    END
  END est_symbol[6]
  PIN est_symbol[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 37.344 250.56 37.368 ;
    END
  END est_symbol[7]
  PIN est_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  250.476 51.36 250.56 51.384 ;
    END
  END est_valid
  PIN pilot_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.016 0.084 92.04 ;
    END
  END pilot_data[0]
  PIN pilot_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.096 0.084 90.12 ;
    END
  END pilot_data[10]
  PIN pilot_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.904 0.084 89.928 ;
    END
  END pilot_data[11]
  PIN pilot_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.712 0.084 89.736 ;
    END
  END pilot_data[12]
  PIN pilot_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.52 0.084 89.544 ;
    END
  END pilot_data[13]
  PIN pilot_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.328 0.084 89.352 ;
    END
  END pilot_data[14]
  PIN pilot_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.136 0.084 89.16 ;
    END
  END pilot_data[15]
  PIN pilot_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.944 0.084 88.968 ;
    END
  END pilot_data[16]
  PIN pilot_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.752 0.084 88.776 ;
    END
  END pilot_data[17]
  PIN pilot_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.56 0.084 88.584 ;
    END
  END pilot_data[18]
  PIN pilot_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.368 0.084 88.392 ;
    END
  END pilot_data[19]
  PIN pilot_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.824 0.084 91.848 ;
    END
  END pilot_data[1]
  PIN pilot_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.176 0.084 88.2 ;
    END
  END pilot_data[20]
  PIN pilot_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.984 0.084 88.008 ;
    END
  END pilot_data[21]
  PIN pilot_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.792 0.084 87.816 ;
    END
  END pilot_data[22]
  PIN pilot_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.6 0.084 87.624 ;
    END
  END pilot_data[23]
  PIN pilot_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.408 0.084 87.432 ;
    END
  END pilot_data[24]
  PIN pilot_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.216 0.084 87.24 ;
    END
  END pilot_data[25]
  PIN pilot_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.024 0.084 87.048 ;
    END
  END pilot_data[26]
  PIN pilot_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.832 0.084 86.856 ;
    END
  END pilot_data[27]
  PIN pilot_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.64 0.084 86.664 ;
    END
  END pilot_data[28]
  PIN pilot_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.448 0.084 86.472 ;
    END
  END pilot_data[29]
  PIN pilot_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.632 0.084 91.656 ;
    END
  END pilot_data[2]
  PIN pilot_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.256 0.084 86.28 ;
    END
  END pilot_data[30]
  PIN pilot_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.064 0.084 86.088 ;
    END
  END pilot_data[31]
  PIN pilot_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.872 0.084 85.896 ;
    END
  END pilot_data[32]
  PIN pilot_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.68 0.084 85.704 ;
    END
  END pilot_data[33]
  PIN pilot_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.488 0.084 85.512 ;
    END
  END pilot_data[34]
  PIN pilot_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.296 0.084 85.32 ;
    END
  END pilot_data[35]
  PIN pilot_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.104 0.084 85.128 ;
    END
  END pilot_data[36]
  PIN pilot_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.912 0.084 84.936 ;
    END
  END pilot_data[37]
  PIN pilot_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.72 0.084 84.744 ;
    END
  END pilot_data[38]
  PIN pilot_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.528 0.084 84.552 ;
    END
  END pilot_data[39]
  PIN pilot_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.44 0.084 91.464 ;
    END
  END pilot_data[3]
  PIN pilot_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.336 0.084 84.36 ;
    END
  END pilot_data[40]
  PIN pilot_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.144 0.084 84.168 ;
    END
  END pilot_data[41]
  PIN pilot_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.952 0.084 83.976 ;
    END
  END pilot_data[42]
  PIN pilot_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.76 0.084 83.784 ;
    END
  END pilot_data[43]
  PIN pilot_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.568 0.084 83.592 ;
    END
  END pilot_data[44]
  PIN pilot_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.376 0.084 83.4 ;
    END
  END pilot_data[45]
  PIN pilot_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.184 0.084 83.208 ;
    END
  END pilot_data[46]
  PIN pilot_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.992 0.084 83.016 ;
    END
  END pilot_data[47]
  PIN pilot_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.8 0.084 82.824 ;
    END
  END pilot_data[48]
  PIN pilot_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.608 0.084 82.632 ;
    END
  END pilot_data[49]
  PIN pilot_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.248 0.084 91.272 ;
    END
  END pilot_data[4]
  PIN pilot_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.416 0.084 82.44 ;
    END
  END pilot_data[50]
  PIN pilot_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.224 0.084 82.248 ;
    END
  END pilot_data[51]
  PIN pilot_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.032 0.084 82.056 ;
    END
  END pilot_data[52]
  PIN pilot_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.84 0.084 81.864 ;
    END
  END pilot_data[53]
  PIN pilot_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.648 0.084 81.672 ;
    END
  END pilot_data[54]
  PIN pilot_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.456 0.084 81.48 ;
    END
  END pilot_data[55]
  PIN pilot_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.264 0.084 81.288 ;
    END
  END pilot_data[56]
  PIN pilot_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.072 0.084 81.096 ;
    END
  END pilot_data[57]
  PIN pilot_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.88 0.084 80.904 ;
    END
  END pilot_data[58]
  PIN pilot_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.688 0.084 80.712 ;
    END
  END pilot_data[59]
  PIN pilot_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.056 0.084 91.08 ;
    END
  END pilot_data[5]
  PIN pilot_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.496 0.084 80.52 ;
    END
  END pilot_data[60]
  PIN pilot_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.304 0.084 80.328 ;
    END
  END pilot_data[61]
  PIN pilot_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.112 0.084 80.136 ;
    END
  END pilot_data[62]
  PIN pilot_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.92 0.084 79.944 ;
    END
  END pilot_data[63]
  PIN pilot_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.864 0.084 90.888 ;
    END
  END pilot_data[6]
  PIN pilot_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.672 0.084 90.696 ;
    END
  END pilot_data[7]
  PIN pilot_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.48 0.084 90.504 ;
    END
  END pilot_data[8]
  PIN pilot_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.288 0.084 90.312 ;
    END
  END pilot_data[9]
  PIN pilot_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.208 0.084 92.232 ;
    END
  END pilot_ready
  PIN pilot_subcarrier[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.192 0.084 78.216 ;
    END
  END pilot_subcarrier[0]
  PIN pilot_subcarrier[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.272 0.084 76.296 ;
    END
  END pilot_subcarrier[10]
  PIN pilot_subcarrier[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78 0.084 78.024 ;
    END
  END pilot_subcarrier[1]
  PIN pilot_subcarrier[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.808 0.084 77.832 ;
    END
  END pilot_subcarrier[2]
  PIN pilot_subcarrier[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.616 0.084 77.64 ;
    END
  END pilot_subcarrier[3]
  PIN pilot_subcarrier[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.424 0.084 77.448 ;
    END
  END pilot_subcarrier[4]
  PIN pilot_subcarrier[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.232 0.084 77.256 ;
    END
  END pilot_subcarrier[5]
  PIN pilot_subcarrier[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.04 0.084 77.064 ;
    END
  END pilot_subcarrier[6]
  PIN pilot_subcarrier[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.848 0.084 76.872 ;
    END
  END pilot_subcarrier[7]
  PIN pilot_subcarrier[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.656 0.084 76.68 ;
    END
  END pilot_subcarrier[8]
  PIN pilot_subcarrier[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.464 0.084 76.488 ;
    END
  END pilot_subcarrier[9]
  PIN pilot_symbol[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.728 0.084 79.752 ;
    END
  END pilot_symbol[0]
  PIN pilot_symbol[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.536 0.084 79.56 ;
    END
  END pilot_symbol[1]
  PIN pilot_symbol[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.344 0.084 79.368 ;
    END
  END pilot_symbol[2]
  PIN pilot_symbol[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.152 0.084 79.176 ;
    END
  END pilot_symbol[3]
  PIN pilot_symbol[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.96 0.084 78.984 ;
    END
  END pilot_symbol[4]
  PIN pilot_symbol[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.768 0.084 78.792 ;
    END
  END pilot_symbol[5]
  PIN pilot_symbol[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.576 0.084 78.6 ;
    END
  END pilot_symbol[6]
  PIN pilot_symbol[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.384 0.084 78.408 ;
    END
  END pilot_symbol[7]
  PIN pilot_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.4 0.084 92.424 ;
    END
  END pilot_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.984 0 166.008 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.176 0 166.2 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168.096 0 168.12 0.084 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168.288 0 168.312 0.084 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168.48 0 168.504 0.084 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168.672 0 168.696 0.084 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168.864 0 168.888 0.084 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.056 0 169.08 0.084 ;
    END
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.368 0 166.392 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.56 0 166.584 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.752 0 166.776 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.944 0 166.968 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.136 0 167.16 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.328 0 167.352 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.52 0 167.544 0.084 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.712 0 167.736 0.084 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.904 0 167.928 0.084 ;
    END
  END scan_in[9]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.792 0 165.816 0.084 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.248 0 169.272 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.168 0 171.192 0.084 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.36 0 171.384 0.084 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.552 0 171.576 0.084 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.744 0 171.768 0.084 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.936 0 171.96 0.084 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  172.128 0 172.152 0.084 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.44 0 169.464 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.632 0 169.656 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.824 0 169.848 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.016 0 170.04 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.208 0 170.232 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.4 0 170.424 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.592 0 170.616 0.084 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.784 0 170.808 0.084 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.976 0 171 0.084 ;
    END
  END scan_out[9]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  245.6 2.151 247.2 166.329 ;
        RECT  224 2.151 225.6 166.329 ;
        RECT  202.4 2.151 204 166.329 ;
        RECT  180.8 2.151 182.4 166.329 ;
        RECT  159.2 2.151 160.8 166.329 ;
        RECT  137.6 2.151 139.2 166.329 ;
        RECT  116 2.151 117.6 166.329 ;
        RECT  94.4 2.151 96 166.329 ;
        RECT  72.8 2.151 74.4 166.329 ;
        RECT  51.2 2.151 52.8 166.329 ;
        RECT  29.6 2.151 31.2 166.329 ;
        RECT  8 2.151 9.6 166.329 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  242.96 2.151 244.56 166.329 ;
        RECT  221.36 2.151 222.96 166.329 ;
        RECT  199.76 2.151 201.36 166.329 ;
        RECT  178.16 2.151 179.76 166.329 ;
        RECT  156.56 2.151 158.16 166.329 ;
        RECT  134.96 2.151 136.56 166.329 ;
        RECT  113.36 2.151 114.96 166.329 ;
        RECT  91.76 2.151 93.36 166.329 ;
        RECT  70.16 2.151 71.76 166.329 ;
        RECT  48.56 2.151 50.16 166.329 ;
        RECT  26.96 2.151 28.56 166.329 ;
        RECT  5.36 2.151 6.96 166.329 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 250.56 168.48 ;
    LAYER LVTP ;
     RECT  0 0 250.56 168.48 ;
    LAYER SLVTN ;
     RECT  0 0 250.56 168.48 ;
    LAYER SLVTP ;
     RECT  0 0 250.56 168.48 ;
    LAYER M1 ;
     RECT  0 0 250.56 168.48 ;
    LAYER M2 ;
     RECT  0 0 250.56 168.48 ;
    LAYER M3 ;
     RECT  0 0 250.56 168.48 ;
    LAYER M4 ;
     RECT  0 0 250.56 168.48 ;
    LAYER M5 ;
     RECT  0 0 250.56 168.48 ;
    LAYER M6 ;
     RECT  0 0 250.56 168.48 ;
    LAYER M7 ;
     RECT  0 0 250.56 168.48 ;
    LAYER M8 ;
     RECT  0 0 250.56 168.48 ;
    LAYER M9 ;
     RECT  0 0 250.56 168.48 ;
  END
END chest
END LIBRARY
