VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rsu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 59400 78300 ) ;
ROW ROW_0 asap7sc7p5t 2700 2700 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2700 2970 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2700 3240 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2700 3510 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2700 3780 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2700 4050 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2700 4320 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2700 4590 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2700 4860 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2700 5130 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2700 5400 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2700 5670 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2700 5940 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2700 6210 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2700 6480 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2700 6750 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2700 7020 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2700 7290 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2700 7560 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2700 7830 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2700 8100 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2700 8370 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2700 8640 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2700 8910 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2700 9180 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2700 9450 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2700 9720 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2700 9990 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2700 10260 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2700 10530 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2700 10800 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2700 11070 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2700 11340 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2700 11610 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2700 11880 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2700 12150 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2700 12420 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2700 12690 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2700 12960 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2700 13230 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2700 13500 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2700 13770 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2700 14040 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2700 14310 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2700 14580 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2700 14850 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2700 15120 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2700 15390 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2700 15660 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2700 15930 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2700 16200 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2700 16470 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2700 16740 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2700 17010 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2700 17280 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2700 17550 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2700 17820 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2700 18090 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 2700 18360 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 2700 18630 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 2700 18900 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 2700 19170 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 2700 19440 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 2700 19710 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 2700 19980 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 2700 20250 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 2700 20520 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 2700 20790 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 2700 21060 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 2700 21330 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 2700 21600 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 2700 21870 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 2700 22140 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 2700 22410 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 2700 22680 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 2700 22950 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 2700 23220 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 2700 23490 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 2700 23760 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 2700 24030 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 2700 24300 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 2700 24570 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 2700 24840 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 2700 25110 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 2700 25380 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 2700 25650 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 2700 25920 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 2700 26190 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 2700 26460 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 2700 26730 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 2700 27000 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 2700 27270 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 2700 27540 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 2700 27810 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 2700 28080 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 2700 28350 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 2700 28620 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 2700 28890 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 2700 29160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 2700 29430 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 2700 29700 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 2700 29970 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 2700 30240 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 2700 30510 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 2700 30780 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 2700 31050 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 2700 31320 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 2700 31590 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 2700 31860 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 2700 32130 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 2700 32400 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 2700 32670 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 2700 32940 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 2700 33210 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 2700 33480 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 2700 33750 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 2700 34020 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 2700 34290 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 2700 34560 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 2700 34830 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 2700 35100 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 2700 35370 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 2700 35640 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 2700 35910 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 2700 36180 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 2700 36450 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 2700 36720 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 2700 36990 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 2700 37260 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 2700 37530 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 2700 37800 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 2700 38070 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 2700 38340 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 2700 38610 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 2700 38880 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 2700 39150 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 2700 39420 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 2700 39690 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 2700 39960 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 2700 40230 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 2700 40500 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 2700 40770 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 2700 41040 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 2700 41310 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 2700 41580 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 2700 41850 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 2700 42120 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 2700 42390 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 2700 42660 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 2700 42930 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 2700 43200 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 2700 43470 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 2700 43740 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 2700 44010 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 2700 44280 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 2700 44550 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 2700 44820 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 2700 45090 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 2700 45360 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 2700 45630 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 2700 45900 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 2700 46170 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 2700 46440 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 2700 46710 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 2700 46980 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 2700 47250 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 2700 47520 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 2700 47790 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 2700 48060 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 2700 48330 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 2700 48600 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 2700 48870 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 2700 49140 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 2700 49410 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 2700 49680 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 2700 49950 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 2700 50220 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 2700 50490 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 2700 50760 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 2700 51030 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 2700 51300 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 2700 51570 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 2700 51840 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 2700 52110 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 2700 52380 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 2700 52650 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t 2700 52920 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_187 asap7sc7p5t 2700 53190 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_188 asap7sc7p5t 2700 53460 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t 2700 53730 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 2700 54000 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t 2700 54270 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 2700 54540 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_193 asap7sc7p5t 2700 54810 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_194 asap7sc7p5t 2700 55080 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_195 asap7sc7p5t 2700 55350 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_196 asap7sc7p5t 2700 55620 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_197 asap7sc7p5t 2700 55890 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_198 asap7sc7p5t 2700 56160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t 2700 56430 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 2700 56700 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_201 asap7sc7p5t 2700 56970 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_202 asap7sc7p5t 2700 57240 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_203 asap7sc7p5t 2700 57510 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_204 asap7sc7p5t 2700 57780 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_205 asap7sc7p5t 2700 58050 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_206 asap7sc7p5t 2700 58320 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_207 asap7sc7p5t 2700 58590 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_208 asap7sc7p5t 2700 58860 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_209 asap7sc7p5t 2700 59130 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_210 asap7sc7p5t 2700 59400 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_211 asap7sc7p5t 2700 59670 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_212 asap7sc7p5t 2700 59940 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_213 asap7sc7p5t 2700 60210 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_214 asap7sc7p5t 2700 60480 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_215 asap7sc7p5t 2700 60750 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_216 asap7sc7p5t 2700 61020 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_217 asap7sc7p5t 2700 61290 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_218 asap7sc7p5t 2700 61560 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_219 asap7sc7p5t 2700 61830 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_220 asap7sc7p5t 2700 62100 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_221 asap7sc7p5t 2700 62370 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_222 asap7sc7p5t 2700 62640 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_223 asap7sc7p5t 2700 62910 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_224 asap7sc7p5t 2700 63180 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_225 asap7sc7p5t 2700 63450 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_226 asap7sc7p5t 2700 63720 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_227 asap7sc7p5t 2700 63990 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_228 asap7sc7p5t 2700 64260 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_229 asap7sc7p5t 2700 64530 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_230 asap7sc7p5t 2700 64800 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_231 asap7sc7p5t 2700 65070 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_232 asap7sc7p5t 2700 65340 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_233 asap7sc7p5t 2700 65610 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_234 asap7sc7p5t 2700 65880 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_235 asap7sc7p5t 2700 66150 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_236 asap7sc7p5t 2700 66420 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_237 asap7sc7p5t 2700 66690 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_238 asap7sc7p5t 2700 66960 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_239 asap7sc7p5t 2700 67230 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_240 asap7sc7p5t 2700 67500 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_241 asap7sc7p5t 2700 67770 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_242 asap7sc7p5t 2700 68040 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_243 asap7sc7p5t 2700 68310 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_244 asap7sc7p5t 2700 68580 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_245 asap7sc7p5t 2700 68850 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_246 asap7sc7p5t 2700 69120 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_247 asap7sc7p5t 2700 69390 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_248 asap7sc7p5t 2700 69660 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_249 asap7sc7p5t 2700 69930 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_250 asap7sc7p5t 2700 70200 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_251 asap7sc7p5t 2700 70470 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_252 asap7sc7p5t 2700 70740 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_253 asap7sc7p5t 2700 71010 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_254 asap7sc7p5t 2700 71280 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_255 asap7sc7p5t 2700 71550 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_256 asap7sc7p5t 2700 71820 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_257 asap7sc7p5t 2700 72090 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_258 asap7sc7p5t 2700 72360 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_259 asap7sc7p5t 2700 72630 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_260 asap7sc7p5t 2700 72900 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_261 asap7sc7p5t 2700 73170 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_262 asap7sc7p5t 2700 73440 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_263 asap7sc7p5t 2700 73710 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_264 asap7sc7p5t 2700 73980 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_265 asap7sc7p5t 2700 74250 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_266 asap7sc7p5t 2700 74520 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_267 asap7sc7p5t 2700 74790 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_268 asap7sc7p5t 2700 75060 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_269 asap7sc7p5t 2700 75330 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_bank_0.u_sram.u_mem fakeregfile_128x64 + FIXED ( 20000 42000 ) FS ;
    - u_bank_1.u_sram.u_mem fakeregfile_128x64 + FIXED ( 32000 2700 ) FS ;
    - u_bank_0.fifo.mem_reg[0] SDFHx1_ASAP7_75t_R + PLACED ( 30000 50000 ) N ;
    - u_bank_0.fifo.mem_reg[1] SDFHx1_ASAP7_75t_R + PLACED ( 5000 20000 ) N ;
    - u_bank_0.fifo.mem_reg[2] DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 22000 ) N ;
    - u_core_reset_sync.stage1 DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 24000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2700 2700 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 29700 200 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -200 ) ( 12 200 )
        + FIXED ( 28000 200 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 200 40000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 20000 200 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 40000 78100 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 40000 200 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 2700 10000 ) ( 56700 10000 )
      NEW M9 1600 + SHAPE STRIPE ( 10000 2700 ) ( 10000 75600 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 2700 15400 ) ( 56700 15400 ) ;
END SPECIALNETS
NETS 6 ;
    - core_clk ( PIN core_clk ) ( u_bank_0.fifo.mem_reg[0] CLK ) ( u_bank_0.fifo.mem_reg[1] CLK ) ( u_bank_0.fifo.mem_reg[2] CLK ) ( u_core_reset_sync.stage1 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_bank_0.fifo.mem_reg[0] SI ) + USE SIGNAL ;
    - n1 ( u_bank_0.fifo.mem_reg[0] QN ) ( u_bank_0.fifo.mem_reg[1] SI ) + USE SIGNAL ;
    - n2 ( u_bank_0.fifo.mem_reg[1] QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) + USE SIGNAL ;
END NETS
END DESIGN
