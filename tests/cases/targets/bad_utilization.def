VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30024 45090 ) ;
ROW ROW_0 asap7sc7p5t 1026 1080 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1026 1350 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1026 1620 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1026 1890 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1026 2160 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1026 2430 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1026 2700 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1026 2970 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1026 3240 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1026 3510 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1026 3780 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1026 4050 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1026 4320 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1026 4590 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1026 4860 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1026 5130 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1026 5400 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1026 5670 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1026 5940 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1026 6210 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1026 6480 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1026 6750 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1026 7020 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1026 7290 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1026 7560 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1026 7830 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1026 8100 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1026 8370 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1026 8640 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1026 8910 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1026 9180 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1026 9450 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1026 9720 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1026 9990 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1026 10260 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1026 10530 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1026 10800 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1026 11070 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1026 11340 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1026 11610 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1026 11880 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1026 12150 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1026 12420 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1026 12690 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1026 12960 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1026 13230 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1026 13500 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1026 13770 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1026 14040 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1026 14310 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1026 14580 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1026 14850 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1026 15120 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1026 15390 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1026 15660 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1026 15930 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1026 16200 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1026 16470 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1026 16740 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1026 17010 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1026 17280 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1026 17550 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1026 17820 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1026 18090 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1026 18360 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1026 18630 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 1026 18900 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 1026 19170 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 1026 19440 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 1026 19710 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 1026 19980 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 1026 20250 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 1026 20520 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 1026 20790 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 1026 21060 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 1026 21330 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 1026 21600 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 1026 21870 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 1026 22140 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 1026 22410 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 1026 22680 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 1026 22950 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 1026 23220 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 1026 23490 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 1026 23760 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 1026 24030 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 1026 24300 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 1026 24570 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 1026 24840 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 1026 25110 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 1026 25380 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 1026 25650 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 1026 25920 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 1026 26190 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 1026 26460 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 1026 26730 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 1026 27000 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 1026 27270 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 1026 27540 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 1026 27810 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 1026 28080 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 1026 28350 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 1026 28620 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 1026 28890 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 1026 29160 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 1026 29430 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 1026 29700 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 1026 29970 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 1026 30240 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 1026 30510 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 1026 30780 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 1026 31050 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 1026 31320 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 1026 31590 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 1026 31860 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 1026 32130 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 1026 32400 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 1026 32670 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 1026 32940 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 1026 33210 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 1026 33480 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 1026 33750 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 1026 34020 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 1026 34290 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 1026 34560 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 1026 34830 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 1026 35100 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 1026 35370 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 1026 35640 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 1026 35910 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 1026 36180 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 1026 36450 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 1026 36720 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 1026 36990 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 1026 37260 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 1026 37530 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 1026 37800 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 1026 38070 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 1026 38340 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 1026 38610 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 1026 38880 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 1026 39150 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 1026 39420 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 1026 39690 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 1026 39960 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 1026 40230 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 1026 40500 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 1026 40770 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 1026 41040 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 1026 41310 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 1026 41580 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 1026 41850 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 1026 42120 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 1026 42390 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 1026 42660 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 1026 42930 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 1026 43200 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 1026 43470 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 1026 43740 N DO 600 BY 1 STEP 54 0 ;
COMPONENTS 41 ;
    - u_macro stag_test_macro + FIXED ( 1026 1080 ) N ;
    - core.r0_0 SDFHx1_ASAP7_75t_R + PLACED ( 1566 30780 ) N ;
    - core.r0_1 SDFHx1_ASAP7_75t_R + PLACED ( 3726 30780 ) N ;
    - core.r1_0 SDFHx1_ASAP7_75t_R + PLACED ( 5886 30780 ) N ;
    - core.r1_1 SDFHx1_ASAP7_75t_R + PLACED ( 8046 30780 ) N ;
    - core.r2_0 SDFHx1_ASAP7_75t_R + PLACED ( 10206 30780 ) N ;
    - core.r2_1 SDFHx1_ASAP7_75t_R + PLACED ( 12366 30780 ) N ;
    - core.r3_0 SDFHx1_ASAP7_75t_R + PLACED ( 14526 30780 ) N ;
    - core.r3_1 SDFHx1_ASAP7_75t_R + PLACED ( 16686 30780 ) N ;
    - core.r4_0 SDFHx1_ASAP7_75t_R + PLACED ( 18846 30780 ) N ;
    - core.r4_1 SDFHx1_ASAP7_75t_R + PLACED ( 21006 30780 ) N ;
    - core.r5_0 SDFHx1_ASAP7_75t_R + PLACED ( 23166 30780 ) N ;
    - core.r5_1 SDFHx1_ASAP7_75t_R + PLACED ( 25326 30780 ) N ;
    - core.r6_0 SDFHx1_ASAP7_75t_R + PLACED ( 1566 31860 ) N ;
    - core.r6_1 SDFHx1_ASAP7_75t_R + PLACED ( 3726 31860 ) N ;
    - core.r7_0 SDFHx1_ASAP7_75t_R + PLACED ( 5886 31860 ) N ;
    - core.r7_1 SDFHx1_ASAP7_75t_R + PLACED ( 8046 31860 ) N ;
    - core.r8_0 SDFHx1_ASAP7_75t_R + PLACED ( 10206 31860 ) N ;
    - core.r8_1 SDFHx1_ASAP7_75t_R + PLACED ( 12366 31860 ) N ;
    - core.r9_0 SDFHx1_ASAP7_75t_R + PLACED ( 14526 31860 ) N ;
    - core.r9_1 SDFHx1_ASAP7_75t_R + PLACED ( 16686 31860 ) N ;
    - core.r10_0 SDFHx1_ASAP7_75t_R + PLACED ( 18846 31860 ) N ;
    - core.r10_1 SDFHx1_ASAP7_75t_R + PLACED ( 21006 31860 ) N ;
    - core.r11_0 SDFHx1_ASAP7_75t_R + PLACED ( 23166 31860 ) N ;
    - core.r11_1 SDFHx1_ASAP7_75t_R + PLACED ( 25326 31860 ) N ;
    - core.r12_0 SDFHx1_ASAP7_75t_R + PLACED ( 1566 32940 ) N ;
    - core.r12_1 SDFHx1_ASAP7_75t_R + PLACED ( 3726 32940 ) N ;
    - core.r13_0 SDFHx1_ASAP7_75t_R + PLACED ( 5886 32940 ) N ;
    - core.r13_1 SDFHx1_ASAP7_75t_R + PLACED ( 8046 32940 ) N ;
    - core.r14_0 SDFHx1_ASAP7_75t_R + PLACED ( 10206 32940 ) N ;
    - core.r14_1 SDFHx1_ASAP7_75t_R + PLACED ( 12366 32940 ) N ;
    - cfg.r0 SDFHx1_ASAP7_75t_R + PLACED ( 14526 32940 ) N ;
    - cfg.r1 SDFHx1_ASAP7_75t_R + PLACED ( 16686 32940 ) N ;
    - u_sync.meta DFFHQNx1_ASAP7_75t_R + PLACED ( 18846 32940 ) N ;
    - u_sync.sync_out DFFHQNx1_ASAP7_75t_R + PLACED ( 21006 32940 ) N ;
    - u_rst.meta DFFHQNx1_ASAP7_75t_R + PLACED ( 23166 32940 ) N ;
    - u_rst.released DFFHQNx1_ASAP7_75t_R + PLACED ( 25326 32940 ) N ;
    - u_gate ICGx1_ASAP7_75t_R + PLACED ( 1566 34020 ) N ;
    - u_se_root BUFx4f_ASAP7_75t_R + PLACED ( 3726 34020 ) N ;
    - u_se_0 BUFx4f_ASAP7_75t_R + PLACED ( 5886 34020 ) N ;
    - u_se_1 BUFx4f_ASAP7_75t_R + PLACED ( 8046 34020 ) N ;
END COMPONENTS
PINS 45 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -18 -18 ) ( 18 18 )
        + PLACED ( 2000 0 ) N ;
    - clk_cfg + NET clk_cfg + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -18 -18 ) ( 18 18 )
        + PLACED ( 2648 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -18 -18 ) ( 18 18 )
        + PLACED ( 3296 0 ) N ;
    - rst_cfg_n + NET rst_cfg_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -18 -18 ) ( 18 18 )
        + PLACED ( 3944 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -18 -18 ) ( 18 18 )
        + PLACED ( 4592 0 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -18 -18 ) ( 18 18 )
        + PLACED ( 5240 0 ) N ;
    - cfg_req + NET cfg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -18 -18 ) ( 18 18 )
        + PLACED ( 5888 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -18 -18 ) ( 18 18 )
        + PLACED ( 6536 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -18 -18 ) ( 18 18 )
        + PLACED ( 7184 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -18 -18 ) ( 18 18 )
        + PLACED ( 7832 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -18 -18 ) ( 18 18 )
        + PLACED ( 8480 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -18 -18 ) ( 18 18 )
        + PLACED ( 9128 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -18 -18 ) ( 18 18 )
        + PLACED ( 9776 0 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -18 -18 ) ( 18 18 )
        + PLACED ( 10424 0 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -18 -18 ) ( 18 18 )
        + PLACED ( 11072 0 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -18 -18 ) ( 18 18 )
        + PLACED ( 11720 0 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -18 -18 ) ( 18 18 )
        + PLACED ( 12368 0 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -18 -18 ) ( 18 18 )
        + PLACED ( 13016 0 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -18 -18 ) ( 18 18 )
        + PLACED ( 13664 0 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -18 -18 ) ( 18 18 )
        + PLACED ( 14312 0 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -18 -18 ) ( 18 18 )
        + PLACED ( 14960 0 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -18 -18 ) ( 18 18 )
        + PLACED ( 15608 0 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -18 -18 ) ( 18 18 )
        + PLACED ( 16256 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -18 -18 ) ( 18 18 )
        + PLACED ( 16904 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -18 -18 ) ( 18 18 )
        + PLACED ( 17552 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -18 -18 ) ( 18 18 )
        + PLACED ( 18200 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -18 -18 ) ( 18 18 )
        + PLACED ( 18848 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -18 -18 ) ( 18 18 )
        + PLACED ( 19496 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -18 -18 ) ( 18 18 )
        + PLACED ( 20144 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -18 -18 ) ( 18 18 )
        + PLACED ( 20792 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -18 -18 ) ( 18 18 )
        + PLACED ( 21440 0 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -18 -18 ) ( 18 18 )
        + PLACED ( 22088 0 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -18 -18 ) ( 18 18 )
        + PLACED ( 22736 0 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -18 -18 ) ( 18 18 )
        + PLACED ( 23384 0 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -18 -18 ) ( 18 18 )
        + PLACED ( 24032 0 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -18 -18 ) ( 18 18 )
        + PLACED ( 24680 0 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -18 -18 ) ( 18 18 )
        + PLACED ( 25328 0 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -18 -18 ) ( 18 18 )
        + PLACED ( 25976 0 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -18 -18 ) ( 18 18 )
        + PLACED ( 26624 0 ) N ;
    - l1_a + NET l1_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 35000 ) N ;
    - l1_b + NET l1_b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 10000 ) N ;
    - l2_a + NET l2_a + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -18 -18 ) ( 18 18 )
        + PLACED ( 30024 10000 ) N ;
    - l2_b + NET l2_b + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 30024 35000 ) N ;
    - snp_a + NET snp_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -18 -18 ) ( 18 18 )
        + PLACED ( 10000 45090 ) N ;
    - snp_b + NET snp_b + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -18 -18 ) ( 18 18 )
        + PLACED ( 20000 45090 ) N ;
END PINS
NETS 66 ;
    - clk ( PIN clk ) ( u_gate CLK ) ( u_sync.meta CLK ) ( u_sync.sync_out CLK ) ( core.r8_0 CLK ) ( core.r8_1 CLK ) ( core.r9_0 CLK ) ( core.r9_1 CLK ) ( core.r10_0 CLK ) ( core.r10_1 CLK ) ( core.r11_0 CLK ) ( core.r11_1 CLK ) ( core.r12_0 CLK ) ( core.r12_1 CLK ) ( core.r13_0 CLK ) ( core.r13_1 CLK ) ( core.r14_0 CLK ) ( core.r14_1 CLK ) + USE SIGNAL ;
    - gclk ( u_gate GCLK ) ( core.r0_0 CLK ) ( core.r0_1 CLK ) ( core.r1_0 CLK ) ( core.r1_1 CLK ) ( core.r2_0 CLK ) ( core.r2_1 CLK ) ( core.r3_0 CLK ) ( core.r3_1 CLK ) ( core.r4_0 CLK ) ( core.r4_1 CLK ) ( core.r5_0 CLK ) ( core.r5_1 CLK ) ( core.r6_0 CLK ) ( core.r6_1 CLK ) ( core.r7_0 CLK ) ( core.r7_1 CLK ) + USE SIGNAL ;
    - clk_cfg ( PIN clk_cfg ) ( u_rst.meta CLK ) ( u_rst.released CLK ) ( cfg.r0 CLK ) ( cfg.r1 CLK ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_gate ENA ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( core.r0_0 SI ) + USE SIGNAL ;
    - chain_0 ( core.r0_0 QN ) ( core.r0_1 SI ) + USE SIGNAL ;
    - scan_out[0] ( core.r0_1 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( core.r1_0 SI ) + USE SIGNAL ;
    - chain_1 ( core.r1_0 QN ) ( core.r1_1 SI ) + USE SIGNAL ;
    - scan_out[1] ( core.r1_1 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( core.r2_0 SI ) + USE SIGNAL ;
    - chain_2 ( core.r2_0 QN ) ( core.r2_1 SI ) + USE SIGNAL ;
    - scan_out[2] ( core.r2_1 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( core.r3_0 SI ) + USE SIGNAL ;
    - chain_3 ( core.r3_0 QN ) ( core.r3_1 SI ) + USE SIGNAL
      + ROUTED M3 ( 5000 31000 ) ( 9000 * ) ;
    - scan_out[3] ( core.r3_1 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( core.r4_0 SI ) + USE SIGNAL ;
    - chain_4 ( core.r4_0 QN ) ( core.r4_1 SI ) + USE SIGNAL ;
    - scan_out[4] ( core.r4_1 QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( core.r5_0 SI ) + USE SIGNAL ;
    - chain_5 ( core.r5_0 QN ) ( core.r5_1 SI ) + USE SIGNAL ;
    - scan_out[5] ( core.r5_1 QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( core.r6_0 SI ) + USE SIGNAL ;
    - chain_6 ( core.r6_0 QN ) ( core.r6_1 SI ) + USE SIGNAL ;
    - scan_out[6] ( core.r6_1 QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( core.r7_0 SI ) + USE SIGNAL ;
    - chain_7 ( core.r7_0 QN ) ( core.r7_1 SI ) + USE SIGNAL ;
    - scan_out[7] ( core.r7_1 QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( core.r8_0 SI ) + USE SIGNAL ;
    - chain_8 ( core.r8_0 QN ) ( core.r8_1 SI ) + USE SIGNAL ;
    - scan_out[8] ( core.r8_1 QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( core.r9_0 SI ) + USE SIGNAL ;
    - chain_9 ( core.r9_0 QN ) ( core.r9_1 SI ) + USE SIGNAL ;
    - scan_out[9] ( core.r9_1 QN ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( core.r10_0 SI ) + USE SIGNAL ;
    - chain_10 ( core.r10_0 QN ) ( core.r10_1 SI ) + USE SIGNAL ;
    - scan_out[10] ( core.r10_1 QN ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( core.r11_0 SI ) + USE SIGNAL ;
    - chain_11 ( core.r11_0 QN ) ( core.r11_1 SI ) + USE SIGNAL ;
    - scan_out[11] ( core.r11_1 QN ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( core.r12_0 SI ) + USE SIGNAL ;
    - chain_12 ( core.r12_0 QN ) ( core.r12_1 SI ) + USE SIGNAL ;
    - scan_out[12] ( core.r12_1 QN ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( core.r13_0 SI ) + USE SIGNAL ;
    - chain_13 ( core.r13_0 QN ) ( core.r13_1 SI ) + USE SIGNAL ;
    - scan_out[13] ( core.r13_1 QN ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( core.r14_0 SI ) + USE SIGNAL ;
    - chain_14 ( core.r14_0 QN ) ( core.r14_1 SI ) + USE SIGNAL ;
    - scan_out[14] ( core.r14_1 QN ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( cfg.r0 SI ) + USE SIGNAL ;
    - chain_15 ( cfg.r0 QN ) ( cfg.r1 SI ) ( u_sync.meta D ) + USE SIGNAL ;
    - scan_out[15] ( cfg.r1 QN ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - sync_mid ( u_sync.meta QN ) ( u_sync.sync_out D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_se_root A ) + USE SIGNAL ;
    - se_top ( u_se_root Y ) ( u_se_0 A ) ( u_se_1 A ) + USE SIGNAL ;
    - se_0 ( u_se_0 Y ) ( u_gate SE ) ( core.r0_0 SE ) ( core.r0_1 SE ) ( core.r1_0 SE ) ( core.r1_1 SE ) ( core.r2_0 SE ) ( core.r2_1 SE ) ( core.r3_0 SE ) ( core.r3_1 SE ) ( core.r4_0 SE ) ( core.r4_1 SE ) ( core.r5_0 SE ) ( core.r5_1 SE ) ( core.r6_0 SE ) ( core.r6_1 SE ) ( core.r7_0 SE ) ( core.r7_1 SE ) + USE SIGNAL ;
    - se_1 ( u_se_1 Y ) ( core.r8_0 SE ) ( core.r8_1 SE ) ( core.r9_0 SE ) ( core.r9_1 SE ) ( core.r10_0 SE ) ( core.r10_1 SE ) ( core.r11_0 SE ) ( core.r11_1 SE ) ( core.r12_0 SE ) ( core.r12_1 SE ) ( core.r13_0 SE ) ( core.r13_1 SE ) ( core.r14_0 SE ) ( core.r14_1 SE ) ( cfg.r0 SE ) ( cfg.r1 SE ) + USE SIGNAL ;
    - rst_cfg_n ( PIN rst_cfg_n ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) + USE SIGNAL ;
    - cfg_req ( PIN cfg_req ) + USE SIGNAL ;
    - l1_a ( PIN l1_a ) + USE SIGNAL ;
    - l1_b ( PIN l1_b ) + USE SIGNAL ;
    - l2_a ( PIN l2_a ) + USE SIGNAL ;
    - l2_b ( PIN l2_b ) + USE SIGNAL ;
    - snp_a ( PIN snp_a ) + USE SIGNAL ;
    - snp_b ( PIN snp_b ) + USE SIGNAL ;
END NETS
END DESIGN
