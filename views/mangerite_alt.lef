VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO mangerite_alt
  FOREIGN mangerite_alt 0 0 ;
  CLASS BLOCK ;
  SIZE 2118.24 BY 1421.28 ;
  PIN clk_cfg
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1132.22 1420.56 1132.42 1421.28 ;
    END
  END clk_cfg
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1058.78 1420.56 1058.98 1421.28 ;
    END
  END clk_core
  PIN clk_ts
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 693.32 0.72 693.52 ;
    END
  END clk_ts
  PIN ph_epoch
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 710.96 0.72 711.16 ;
    END
  END ph_epoch
  PIN ph_time[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 697.1 0.72 697.3 ;
    END
  END ph_time[0]
  PIN ph_time[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 709.7 0.72 709.9 ;
    END
  END ph_time[10]
  PIN ph_time[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 700.88 0.72 701.08 ;
    END
  END ph_time[11]
  PIN ph_time[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 714.74 0.72 714.94 ;
    END
  END ph_time[12]
  PIN ph_time[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 705.92 0.72 706.12 ;
    END
  END ph_time[13]
  PIN ph_time[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 708.44 0.72 708.64 ;
    END
  END ph_time[14]
  PIN ph_time[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 717.26 0.72 717.46 ;
    END
  END ph_time[15]
  PIN ph_time[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 699.62 0.72 699.82 ;
    END
  END ph_time[16]
  PIN ph_time[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 694.58 0.72 694.78 ;
    END
  END ph_time[17]
  PIN ph_time[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 707.18 0.72 707.38 ;
    END
  END ph_time[18]
  PIN ph_time[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 721.04 0.72 721.24 ;
    END
  END ph_time[19]
  PIN ph_time[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 712.22 0.72 712.42 ;
    END
  END ph_time[1]
  PIN ph_time[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 704.66 0.72 704.86 ;
    END
  END ph_time[20]
  PIN ph_time[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 695.84 0.72 696.04 ;
    END
  END ph_time[21]
  PIN ph_time[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 718.52 0.72 718.72 ;
    END
  END ph_time[22]
  PIN ph_time[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 723.56 0.72 723.76 ;
    END
  END ph_time[23]
  PIN ph_time[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 713.48 0.72 713.68 ;
    END
  END ph_time[2]
  PIN ph_time[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 698.36 0.72 698.56 ;
    END
  END ph_time[3]
  PIN ph_time[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 724.82 0.72 725.02 ;
    END
  END ph_time[4]
  PIN ph_time[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 716 0.72 716.2 ;
    END
  END ph_time[5]
  PIN ph_time[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 722.3 0.72 722.5 ;
    END
  END ph_time[6]
  PIN ph_time[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 703.4 0.72 703.6 ;
    END
  END ph_time[7]
  PIN ph_time[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 726.08 0.72 726.28 ;
    END
  END ph_time[8]
  PIN ph_time[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 719.78 0.72 719.98 ;
    END
  END ph_time[9]
  PIN ph_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 727.34 0.72 727.54 ;
    END
  END ph_valid
  PIN rec_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 663.08 2118.24 663.28 ;
    END
  END rec_data[0]
  PIN rec_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 710.96 2118.24 711.16 ;
    END
  END rec_data[10]
  PIN rec_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 709.7 2118.24 709.9 ;
    END
  END rec_data[11]
  PIN rec_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 708.44 2118.24 708.64 ;
    END
  END rec_data[12]
  PIN rec_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 732.38 2118.24 732.58 ;
    END
  END rec_data[13]
  PIN rec_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 712.22 2118.24 712.42 ;
    END
  END rec_data[14]
  PIN rec_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 705.92 2118.24 706.12 ;
    END
  END rec_data[15]
  PIN rec_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 704.66 2118.24 704.86 ;
    END
  END rec_data[16]
  PIN rec_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 703.4 2118.24 703.6 ;
    END
  END rec_data[17]
  PIN rec_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 733.64 2118.24 733.84 ;
    END
  END rec_data[18]
  PIN rec_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 702.14 2118.24 702.34 ;
    END
  END rec_data[19]
  PIN rec_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 700.88 2118.24 701.08 ;
    END
  END rec_data[1]
  PIN rec_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 743.72 2118.24 743.92 ;
    END
  END rec_data[20]
  PIN rec_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 714.74 2118.24 714.94 ;
    END
  END rec_data[21]
  PIN rec_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 734.9 2118.24 735.1 ;
    END
  END rec_data[22]
  PIN rec_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 697.1 2118.24 697.3 ;
    END
  END rec_data[23]
  PIN rec_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 695.84 2118.24 696.04 ;
    END
  END rec_data[24]
  PIN rec_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 716 2118.24 716.2 ;
    END
  END rec_data[25]
  PIN rec_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 737.42 2118.24 737.62 ;
    END
  END rec_data[26]
  PIN rec_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 736.16 2118.24 736.36 ;
    END
  END rec_data[27]
  PIN rec_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 692.06 2118.24 692.26 ;
    END
  END rec_data[28]
  PIN rec_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 717.26 2118.24 717.46 ;
    END
  END rec_data[29]
  PIN rec_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 690.8 2118.24 691 ;
    END
  END rec_data[2]
  PIN rec_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 689.54 2118.24 689.74 ;
    END
  END rec_data[30]
  PIN rec_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 744.98 2118.24 745.18 ;
    END
  END rec_data[31]
  PIN rec_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 718.52 2118.24 718.72 ;
    END
  END rec_data[32]
  PIN rec_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 687.02 2118.24 687.22 ;
    END
  END rec_data[33]
  PIN rec_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 713.48 2118.24 713.68 ;
    END
  END rec_data[34]
  PIN rec_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 699.62 2118.24 699.82 ;
    END
  END rec_data[35]
  PIN rec_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 719.78 2118.24 719.98 ;
    END
  END rec_data[36]
  PIN rec_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 683.24 2118.24 683.44 ;
    END
  END rec_data[37]
  PIN rec_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 694.58 2118.24 694.78 ;
    END
  END rec_data[38]
  PIN rec_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 738.68 2118.24 738.88 ;
    END
  END rec_data[39]
  PIN rec_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 721.04 2118.24 721.24 ;
    END
  END rec_data[3]
  PIN rec_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 688.28 2118.24 688.48 ;
    END
  END rec_data[40]
  PIN rec_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 680.72 2118.24 680.92 ;
    END
  END rec_data[41]
  PIN rec_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 693.32 2118.24 693.52 ;
    END
  END rec_data[42]
  PIN rec_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 722.3 2118.24 722.5 ;
    END
  END rec_data[43]
  PIN rec_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 679.46 2118.24 679.66 ;
    END
  END rec_data[44]
  PIN rec_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 698.36 2118.24 698.56 ;
    END
  END rec_data[45]
  PIN rec_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 678.2 2118.24 678.4 ;
    END
  END rec_data[46]
  PIN rec_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 723.56 2118.24 723.76 ;
    END
  END rec_data[47]
  PIN rec_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 739.94 2118.24 740.14 ;
    END
  END rec_data[48]
  PIN rec_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 707.18 2118.24 707.38 ;
    END
  END rec_data[49]
  PIN rec_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 676.94 2118.24 677.14 ;
    END
  END rec_data[4]
  PIN rec_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 724.82 2118.24 725.02 ;
    END
  END rec_data[50]
  PIN rec_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 675.68 2118.24 675.88 ;
    END
  END rec_data[51]
  PIN rec_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 685.76 2118.24 685.96 ;
    END
  END rec_data[52]
  PIN rec_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 674.42 2118.24 674.62 ;
    END
  END rec_data[53]
  PIN rec_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 726.08 2118.24 726.28 ;
    END
  END rec_data[54]
  PIN rec_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 673.16 2118.24 673.36 ;
    END
  END rec_data[55]
  PIN rec_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 671.9 2118.24 672.1 ;
    END
  END rec_data[56]
  PIN rec_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 684.5 2118.24 684.7 ;
    END
  END rec_data[57]
  PIN rec_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 727.34 2118.24 727.54 ;
    END
  END rec_data[58]
  PIN rec_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 741.2 2118.24 741.4 ;
    END
  END rec_data[59]
  PIN rec_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 681.98 2118.24 682.18 ;
    END
  END rec_data[5]
  PIN rec_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 731.12 2118.24 731.32 ;
    END
  END rec_data[60]
  PIN rec_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 728.6 2118.24 728.8 ;
    END
  END rec_data[61]
  PIN rec_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 670.64 2118.24 670.84 ;
    END
  END rec_data[62]
  PIN rec_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 669.38 2118.24 669.58 ;
    END
  END rec_data[63]
  PIN rec_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 668.12 2118.24 668.32 ;
    END
  END rec_data[6]
  PIN rec_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 729.86 2118.24 730.06 ;
    END
  END rec_data[7]
  PIN rec_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 666.86 2118.24 667.06 ;
    END
  END rec_data[8]
  PIN rec_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 665.6 2118.24 665.8 ;
    END
  END rec_data[9]
  PIN rec_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 664.34 2118.24 664.54 ;
    END
  END rec_ready
  PIN rec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2117.52 742.46 2118.24 742.66 ;
    END
  END rec_valid
  PIN rst_cfg_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  986.78 1420.56 986.98 1421.28 ;
    END
  END rst_cfg_n
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1061.66 1420.56 1061.86 1421.28 ;
    END
  END rst_core_n
  PIN rst_ts_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 702.14 0.72 702.34 ;
    END
  END rst_ts_n
  PIN s_axi_araddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1172.54 1420.56 1172.74 1421.28 ;
    END
  END s_axi_araddr[0]
  PIN s_axi_araddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1021.34 1420.56 1021.54 1421.28 ;
    END
  END s_axi_araddr[10]
  PIN s_axi_araddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1057.34 1420.56 1057.54 1421.28 ;
    END
  END s_axi_araddr[11]
  PIN s_axi_araddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1171.1 1420.56 1171.3 1421.28 ;
    END
  END s_axi_araddr[1]
  PIN s_axi_araddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1064.54 1420.56 1064.74 1421.28 ;
    END
  END s_axi_araddr[2]
  PIN s_axi_araddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1065.98 1420.56 1066.18 1421.28 ;
    END
  END s_axi_araddr[3]
  PIN s_axi_araddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1067.42 1420.56 1067.62 1421.28 ;
    END
  END s_axi_araddr[4]
  PIN s_axi_araddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1019.9 1420.56 1020.1 1421.28 ;
    END
  END s_axi_araddr[5]
  PIN s_axi_araddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  992.54 1420.56 992.74 1421.28 ;
    END
  END s_axi_araddr[6]
  PIN s_axi_araddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1001.18 1420.56 1001.38 1421.28 ;
    END
  END s_axi_araddr[7]
  PIN s_axi_araddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1071.74 1420.56 1071.94 1421.28 ;
    END
  END s_axi_araddr[8]
  PIN s_axi_araddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1054.46 1420.56 1054.66 1421.28 ;
    END
  END s_axi_araddr[9]
  PIN s_axi_arready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1018.46 1420.56 1018.66 1421.28 ;
    END
  END s_axi_arready
  PIN s_axi_arvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1074.62 1420.56 1074.82 1421.28 ;
    END
  END s_axi_arvalid
  PIN s_axi_awaddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1169.66 1420.56 1169.86 1421.28 ;
    END
  END s_axi_awaddr[0]
  PIN s_axi_awaddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1076.06 1420.56 1076.26 1421.28 ;
    END
  END s_axi_awaddr[10]
  PIN s_axi_awaddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1053.02 1420.56 1053.22 1421.28 ;
    END
  END s_axi_awaddr[11]
  PIN s_axi_awaddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1168.22 1420.56 1168.42 1421.28 ;
    END
  END s_axi_awaddr[1]
  PIN s_axi_awaddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1077.5 1420.56 1077.7 1421.28 ;
    END
  END s_axi_awaddr[2]
  PIN s_axi_awaddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1017.02 1420.56 1017.22 1421.28 ;
    END
  END s_axi_awaddr[3]
  PIN s_axi_awaddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1080.38 1420.56 1080.58 1421.28 ;
    END
  END s_axi_awaddr[4]
  PIN s_axi_awaddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1051.58 1420.56 1051.78 1421.28 ;
    END
  END s_axi_awaddr[5]
  PIN s_axi_awaddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  999.74 1420.56 999.94 1421.28 ;
    END
  END s_axi_awaddr[6]
  PIN s_axi_awaddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1083.26 1420.56 1083.46 1421.28 ;
    END
  END s_axi_awaddr[7]
  PIN s_axi_awaddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1015.58 1420.56 1015.78 1421.28 ;
    END
  END s_axi_awaddr[8]
  PIN s_axi_awaddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1050.14 1420.56 1050.34 1421.28 ;
    END
  END s_axi_awaddr[9]
  PIN s_axi_awready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1047.26 1420.56 1047.46 1421.28 ;
    END
  END s_axi_awready
  PIN s_axi_awvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1087.58 1420.56 1087.78 1421.28 ;
    END
  END s_axi_awvalid
  PIN s_axi_bready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1078.94 1420.56 1079.14 1421.28 ;
    END
  END s_axi_bready
  PIN s_axi_bresp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1166.78 1420.56 1166.98 1421.28 ;
    END
  END s_axi_bresp[0]
  PIN s_axi_bresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1014.14 1420.56 1014.34 1421.28 ;
    END
  END s_axi_bresp[1]
  PIN s_axi_bvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1090.46 1420.56 1090.66 1421.28 ;
    END
  END s_axi_bvalid
  PIN s_axi_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1060.22 1420.56 1060.42 1421.28 ;
    END
  END s_axi_rdata[0]
  PIN s_axi_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1093.34 1420.56 1093.54 1421.28 ;
    END
  END s_axi_rdata[10]
  PIN s_axi_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1038.62 1420.56 1038.82 1421.28 ;
    END
  END s_axi_rdata[11]
  PIN s_axi_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1012.7 1420.56 1012.9 1421.28 ;
    END
  END s_axi_rdata[12]
  PIN s_axi_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  998.3 1420.56 998.5 1421.28 ;
    END
  END s_axi_rdata[13]
  PIN s_axi_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1068.86 1420.56 1069.06 1421.28 ;
    END
  END s_axi_rdata[14]
  PIN s_axi_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1045.82 1420.56 1046.02 1421.28 ;
    END
  END s_axi_rdata[15]
  PIN s_axi_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1099.1 1420.56 1099.3 1421.28 ;
    END
  END s_axi_rdata[16]
  PIN s_axi_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1011.26 1420.56 1011.46 1421.28 ;
    END
  END s_axi_rdata[17]
  PIN s_axi_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1094.78 1420.56 1094.98 1421.28 ;
    END
  END s_axi_rdata[18]
  PIN s_axi_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1044.38 1420.56 1044.58 1421.28 ;
    END
  END s_axi_rdata[19]
  PIN s_axi_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1081.82 1420.56 1082.02 1421.28 ;
    END
  END s_axi_rdata[1]
  PIN s_axi_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  991.1 1420.56 991.3 1421.28 ;
    END
  END s_axi_rdata[20]
  PIN s_axi_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1106.3 1420.56 1106.5 1421.28 ;
    END
  END s_axi_rdata[21]
  PIN s_axi_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1042.94 1420.56 1043.14 1421.28 ;
    END
  END s_axi_rdata[22]
  PIN s_axi_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1070.3 1420.56 1070.5 1421.28 ;
    END
  END s_axi_rdata[23]
  PIN s_axi_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1009.82 1420.56 1010.02 1421.28 ;
    END
  END s_axi_rdata[24]
  PIN s_axi_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  996.86 1420.56 997.06 1421.28 ;
    END
  END s_axi_rdata[25]
  PIN s_axi_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1041.5 1420.56 1041.7 1421.28 ;
    END
  END s_axi_rdata[26]
  PIN s_axi_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1110.62 1420.56 1110.82 1421.28 ;
    END
  END s_axi_rdata[27]
  PIN s_axi_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1100.54 1420.56 1100.74 1421.28 ;
    END
  END s_axi_rdata[28]
  PIN s_axi_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1112.06 1420.56 1112.26 1421.28 ;
    END
  END s_axi_rdata[29]
  PIN s_axi_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1040.06 1420.56 1040.26 1421.28 ;
    END
  END s_axi_rdata[2]
  PIN s_axi_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  995.42 1420.56 995.62 1421.28 ;
    END
  END s_axi_rdata[30]
  PIN s_axi_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1113.5 1420.56 1113.7 1421.28 ;
    END
  END s_axi_rdata[31]
  PIN s_axi_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1114.94 1420.56 1115.14 1421.28 ;
    END
  END s_axi_rdata[3]
  PIN s_axi_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1008.38 1420.56 1008.58 1421.28 ;
    END
  END s_axi_rdata[4]
  PIN s_axi_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1084.7 1420.56 1084.9 1421.28 ;
    END
  END s_axi_rdata[5]
  PIN s_axi_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  988.22 1420.56 988.42 1421.28 ;
    END
  END s_axi_rdata[6]
  PIN s_axi_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1048.7 1420.56 1048.9 1421.28 ;
    END
  END s_axi_rdata[7]
  PIN s_axi_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1037.18 1420.56 1037.38 1421.28 ;
    END
  END s_axi_rdata[8]
  PIN s_axi_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1117.82 1420.56 1118.02 1421.28 ;
    END
  END s_axi_rdata[9]
  PIN s_axi_rready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1073.18 1420.56 1073.38 1421.28 ;
    END
  END s_axi_rready
  PIN s_axi_rresp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1165.34 1420.56 1165.54 1421.28 ;
    END
  END s_axi_rresp[0]
  PIN s_axi_rresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1119.26 1420.56 1119.46 1421.28 ;
    END
  END s_axi_rresp[1]
  PIN s_axi_rvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1035.74 1420.56 1035.94 1421.28 ;
    END
  END s_axi_rvalid
  PIN s_axi_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1120.7 1420.56 1120.9 1421.28 ;
    END
  END s_axi_wdata[0]
  PIN s_axi_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1063.1 1420.56 1063.3 1421.28 ;
    END
  END s_axi_wdata[10]
  PIN s_axi_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1122.14 1420.56 1122.34 1421.28 ;
    END
  END s_axi_wdata[11]
  PIN s_axi_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1034.3 1420.56 1034.5 1421.28 ;
    END
  END s_axi_wdata[12]
  PIN s_axi_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1006.94 1420.56 1007.14 1421.28 ;
    END
  END s_axi_wdata[13]
  PIN s_axi_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1123.58 1420.56 1123.78 1421.28 ;
    END
  END s_axi_wdata[14]
  PIN s_axi_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1125.02 1420.56 1125.22 1421.28 ;
    END
  END s_axi_wdata[15]
  PIN s_axi_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1032.86 1420.56 1033.06 1421.28 ;
    END
  END s_axi_wdata[16]
  PIN s_axi_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1107.74 1420.56 1107.94 1421.28 ;
    END
  END s_axi_wdata[17]
  PIN s_axi_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1091.9 1420.56 1092.1 1421.28 ;
    END
  END s_axi_wdata[18]
  PIN s_axi_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1097.66 1420.56 1097.86 1421.28 ;
    END
  END s_axi_wdata[19]
  PIN s_axi_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1031.42 1420.56 1031.62 1421.28 ;
    END
  END s_axi_wdata[1]
  PIN s_axi_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1055.9 1420.56 1056.1 1421.28 ;
    END
  END s_axi_wdata[20]
  PIN s_axi_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1116.38 1420.56 1116.58 1421.28 ;
    END
  END s_axi_wdata[21]
  PIN s_axi_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1005.5 1420.56 1005.7 1421.28 ;
    END
  END s_axi_wdata[22]
  PIN s_axi_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1029.98 1420.56 1030.18 1421.28 ;
    END
  END s_axi_wdata[23]
  PIN s_axi_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1104.86 1420.56 1105.06 1421.28 ;
    END
  END s_axi_wdata[24]
  PIN s_axi_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1126.46 1420.56 1126.66 1421.28 ;
    END
  END s_axi_wdata[25]
  PIN s_axi_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1103.42 1420.56 1103.62 1421.28 ;
    END
  END s_axi_wdata[26]
  PIN s_axi_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1028.54 1420.56 1028.74 1421.28 ;
    END
  END s_axi_wdata[27]
  PIN s_axi_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1163.9 1420.56 1164.1 1421.28 ;
    END
  END s_axi_wdata[28]
  PIN s_axi_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1162.46 1420.56 1162.66 1421.28 ;
    END
  END s_axi_wdata[29]
  PIN s_axi_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  989.66 1420.56 989.86 1421.28 ;
    END
  END s_axi_wdata[2]
  PIN s_axi_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1161.02 1420.56 1161.22 1421.28 ;
    END
  END s_axi_wdata[30]
  PIN s_axi_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1159.58 1420.56 1159.78 1421.28 ;
    END
  END s_axi_wdata[31]
  PIN s_axi_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  993.98 1420.56 994.18 1421.28 ;
    END
  END s_axi_wdata[3]
  PIN s_axi_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1086.14 1420.56 1086.34 1421.28 ;
    END
  END s_axi_wdata[4]
  PIN s_axi_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1027.1 1420.56 1027.3 1421.28 ;
    END
  END s_axi_wdata[5]
  PIN s_axi_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1004.06 1420.56 1004.26 1421.28 ;
    END
  END s_axi_wdata[6]
  PIN s_axi_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1129.34 1420.56 1129.54 1421.28 ;
    END
  END s_axi_wdata[7]
  PIN s_axi_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1101.98 1420.56 1102.18 1421.28 ;
    END
  END s_axi_wdata[8]
  PIN s_axi_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1025.66 1420.56 1025.86 1421.28 ;
    END
  END s_axi_wdata[9]
  PIN s_axi_wready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1089.02 1420.56 1089.22 1421.28 ;
    END
  END s_axi_wready
  PIN s_axi_wstrb[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1109.18 1420.56 1109.38 1421.28 ;
    END
  END s_axi_wstrb[0]
  PIN s_axi_wstrb[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1130.78 1420.56 1130.98 1421.28 ;
    END
  END s_axi_wstrb[1]
  PIN s_axi_wstrb[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1024.22 1420.56 1024.42 1421.28 ;
    END
  END s_axi_wstrb[2]
  PIN s_axi_wstrb[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1127.9 1420.56 1128.1 1421.28 ;
    END
  END s_axi_wstrb[3]
  PIN s_axi_wvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1096.22 1420.56 1096.42 1421.28 ;
    END
  END s_axi_wvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1002.62 1420.56 1002.82 1421.28 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1158.14 1420.56 1158.34 1421.28 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1156.7 1420.56 1156.9 1421.28 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1155.26 1420.56 1155.46 1421.28 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1153.82 1420.56 1154.02 1421.28 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1152.38 1420.56 1152.58 1421.28 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1150.94 1420.56 1151.14 1421.28 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1149.5 1420.56 1149.7 1421.28 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1148.06 1420.56 1148.26 1421.28 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1146.62 1420.56 1146.82 1421.28 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1145.18 1420.56 1145.38 1421.28 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1143.74 1420.56 1143.94 1421.28 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1142.3 1420.56 1142.5 1421.28 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1140.86 1420.56 1141.06 1421.28 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1139.42 1420.56 1139.62 1421.28 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1137.98 1420.56 1138.18 1421.28 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1136.54 1420.56 1136.74 1421.28 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1135.1 1420.56 1135.3 1421.28 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1133.66 1420.56 1133.86 1421.28 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  985.34 1420.56 985.54 1421.28 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1173.98 1420.56 1174.18 1421.28 ;
    END
  END scan_out[9]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1022.78 1420.56 1022.98 1421.28 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  2062.88 11.12 2066.88 1410.57 ;
        RECT  1987.28 11.12 1991.28 1410.16 ;
        RECT  1911.68 11.12 1915.68 1410.16 ;
        RECT  1836.08 11.12 1840.08 1410.16 ;
        RECT  1760.48 11.12 1764.48 1410.16 ;
        RECT  1684.88 11.12 1688.88 1410.16 ;
        RECT  1609.28 11.12 1613.28 1410.16 ;
        RECT  1533.68 11.12 1537.68 1410.16 ;
        RECT  1458.08 11.12 1462.08 1410.16 ;
        RECT  1382.48 11.12 1386.48 1410.16 ;
        RECT  1306.88 11.12 1310.88 1410.16 ;
        RECT  1231.28 11.12 1235.28 1410.16 ;
        RECT  1155.68 11.12 1159.68 1410.57 ;
        RECT  1080.08 11.12 1084.08 1410.57 ;
        RECT  1004.48 11.12 1008.48 1410.57 ;
        RECT  928.88 11.12 932.88 1410.16 ;
        RECT  853.28 11.12 857.28 1410.16 ;
        RECT  777.68 11.12 781.68 1410.16 ;
        RECT  702.08 11.12 706.08 1410.16 ;
        RECT  626.48 11.12 630.48 1410.16 ;
        RECT  550.88 11.12 554.88 1410.16 ;
        RECT  475.28 11.12 479.28 1410.16 ;
        RECT  399.68 11.12 403.68 1410.16 ;
        RECT  324.08 11.12 328.08 1410.16 ;
        RECT  248.48 11.12 252.48 1410.16 ;
        RECT  172.88 11.12 176.88 1410.16 ;
        RECT  97.28 11.12 101.28 1410.57 ;
        RECT  21.68 11.12 25.68 1410.57 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2100.68 11.12 2104.68 1410.16 ;
        RECT  2025.08 11.12 2029.08 1410.16 ;
        RECT  1949.48 11.12 1953.48 1410.16 ;
        RECT  1873.88 11.12 1877.88 1410.16 ;
        RECT  1798.28 11.12 1802.28 1410.16 ;
        RECT  1722.68 11.12 1726.68 1410.16 ;
        RECT  1647.08 11.12 1651.08 1410.16 ;
        RECT  1571.48 11.12 1575.48 1410.16 ;
        RECT  1495.88 11.12 1499.88 1410.16 ;
        RECT  1420.28 11.12 1424.28 1410.16 ;
        RECT  1344.68 11.12 1348.68 1410.16 ;
        RECT  1269.08 11.12 1273.08 1410.16 ;
        RECT  1193.48 11.12 1197.48 1410.16 ;
        RECT  1117.88 11.12 1121.88 1410.16 ;
        RECT  1042.28 11.12 1046.28 1410.16 ;
        RECT  966.68 11.12 970.68 1410.16 ;
        RECT  891.08 11.12 895.08 1410.16 ;
        RECT  815.48 11.12 819.48 1410.16 ;
        RECT  739.88 11.12 743.88 1410.16 ;
        RECT  664.28 11.12 668.28 1410.16 ;
        RECT  588.68 11.12 592.68 1410.16 ;
        RECT  513.08 11.12 517.08 1410.16 ;
        RECT  437.48 11.12 441.48 1410.16 ;
        RECT  361.88 11.12 365.88 1410.16 ;
        RECT  286.28 11.12 290.28 1410.16 ;
        RECT  210.68 11.12 214.68 1410.16 ;
        RECT  135.08 11.12 139.08 1410.16 ;
        RECT  59.48 11.12 63.48 1410.16 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 2118.24 1421.28 ;
    LAYER Metal2 ;
     RECT  0 0 2118.24 1421.28 ;
    LAYER Metal3 ;
     RECT  0 0 2118.24 1421.28 ;
    LAYER Metal4 ;
     RECT  0 0 2118.24 1421.28 ;
    LAYER Metal5 ;
     RECT  0 0 2118.24 1421.28 ;
  END
END mangerite_alt
END LIBRARY
