.. Generated from the final database by flow/views/pad_order.py (make pad-order). Do not edit.

Pad order
=========

The die of ``dhp_chip`` is 4240 um wide and 1810.62 um high, and its pad ring has 67 bond pads. The
table gives each bond pad with its pad cell, the signal on it, and the centre of the bond pad in
micrometres from the lower left corner of the die. The south and north edges are numbered from west
to east and the west and east edges from south to north, in the order of the Waikato-DHP interface
(section Pad order).

=====  ===  =====================  ================  ========  ========
Edge   No.  Pad                    Signal            x (um)    y (um)
=====  ===  =====================  ================  ========  ========
south  1    ``u_pad_adc_data_31``  ``adc_data[31]``  370.000   105.000
south  2    ``u_pad_adc_data_30``  ``adc_data[30]``  470.000   105.000
south  3    ``u_pad_adc_data_29``  ``adc_data[29]``  570.000   105.000
south  4    ``u_pad_adc_data_28``  ``adc_data[28]``  670.000   105.000
south  5    ``u_pad_adc_data_27``  ``adc_data[27]``  770.000   105.000
south  6    ``u_pad_adc_data_26``  ``adc_data[26]``  870.000   105.000
south  7    ``u_pad_adc_data_25``  ``adc_data[25]``  970.000   105.000
south  8    ``u_pad_adc_data_24``  ``adc_data[24]``  1070.000  105.000
south  9    ``u_pad_adc_data_23``  ``adc_data[23]``  1170.000  105.000
south  10   ``u_pad_adc_data_22``  ``adc_data[22]``  1270.000  105.000
south  11   ``u_pad_adc_data_21``  ``adc_data[21]``  1370.000  105.000
south  12   ``u_pad_adc_data_20``  ``adc_data[20]``  1470.000  105.000
south  13   ``u_pad_adc_data_19``  ``adc_data[19]``  1570.000  105.000
south  14   ``u_pad_adc_data_18``  ``adc_data[18]``  1670.000  105.000
south  15   ``u_pad_adc_data_17``  ``adc_data[17]``  1770.000  105.000
south  16   ``u_pad_adc_data_16``  ``adc_data[16]``  1870.000  105.000
south  17   ``u_pad_iovss_s``      ``IOVSS``         1970.000  105.000
south  18   ``u_pad_adc_strobe``   ``adc_strobe``    2070.000  105.000
south  19   ``u_pad_adc_clk``      ``adc_clk``       2170.000  105.000
south  20   ``u_pad_iovdd_s``      ``IOVDD``         2270.000  105.000
south  21   ``u_pad_adc_data_15``  ``adc_data[15]``  2370.000  105.000
south  22   ``u_pad_adc_data_14``  ``adc_data[14]``  2470.000  105.000
south  23   ``u_pad_adc_data_13``  ``adc_data[13]``  2570.000  105.000
south  24   ``u_pad_adc_data_12``  ``adc_data[12]``  2670.000  105.000
south  25   ``u_pad_adc_data_11``  ``adc_data[11]``  2770.000  105.000
south  26   ``u_pad_adc_data_10``  ``adc_data[10]``  2870.000  105.000
south  27   ``u_pad_adc_data_9``   ``adc_data[9]``   2970.000  105.000
south  28   ``u_pad_adc_data_8``   ``adc_data[8]``   3070.000  105.000
south  29   ``u_pad_adc_data_7``   ``adc_data[7]``   3170.000  105.000
south  30   ``u_pad_adc_data_6``   ``adc_data[6]``   3270.000  105.000
south  31   ``u_pad_adc_data_5``   ``adc_data[5]``   3370.000  105.000
south  32   ``u_pad_adc_data_4``   ``adc_data[4]``   3470.000  105.000
south  33   ``u_pad_adc_data_3``   ``adc_data[3]``   3570.000  105.000
south  34   ``u_pad_adc_data_2``   ``adc_data[2]``   3670.000  105.000
south  35   ``u_pad_adc_data_1``   ``adc_data[1]``   3770.000  105.000
south  36   ``u_pad_adc_data_0``   ``adc_data[0]``   3870.000  105.000
north  1    ``u_pad_vdd_n0``       ``VDD``           440.000   1705.000
north  2    ``u_pad_vss_n0``       ``VSS``           680.000   1705.000
north  3    ``u_pad_iovdd_n``      ``IOVDD``         920.000   1705.000
north  4    ``u_pad_lnk_data_0``   ``lnk_data[0]``   1160.000  1705.000
north  5    ``u_pad_lnk_data_1``   ``lnk_data[1]``   1400.000  1705.000
north  6    ``u_pad_lnk_data_2``   ``lnk_data[2]``   1640.000  1705.000
north  7    ``u_pad_lnk_data_3``   ``lnk_data[3]``   1880.000  1705.000
north  8    ``u_pad_lnk_data_4``   ``lnk_data[4]``   2120.000  1705.000
north  9    ``u_pad_lnk_data_5``   ``lnk_data[5]``   2360.000  1705.000
north  10   ``u_pad_lnk_clk``      ``lnk_clk``       2600.000  1705.000
north  11   ``u_pad_core_clk``     ``core_clk``      2840.000  1705.000
north  12   ``u_pad_cmd_in``       ``cmd_in``        3080.000  1705.000
north  13   ``u_pad_iovss_n``      ``IOVSS``         3320.000  1705.000
north  14   ``u_pad_vss_n1``       ``VSS``           3560.000  1705.000
north  15   ``u_pad_vdd_n1``       ``VDD``           3800.000  1705.000
west   1    ``u_pad_vdd_w0``       ``VDD``           105.000   393.000
west   2    ``u_pad_vss_w0``       ``VSS``           105.000   539.000
west   3    ``u_pad_iovdd_w``      ``IOVDD``         105.000   685.000
west   4    ``u_pad_rst_n``        ``rst_n``         105.000   832.000
west   5    ``u_pad_test_mode``    ``test_mode``     105.000   978.000
west   6    ``u_pad_iovss_w``      ``IOVSS``         105.000   1124.000
west   7    ``u_pad_vss_w1``       ``VSS``           105.000   1271.000
west   8    ``u_pad_vdd_w1``       ``VDD``           105.000   1417.000
east   1    ``u_pad_vdd_e0``       ``VDD``           4135.000  393.000
east   2    ``u_pad_vss_e0``       ``VSS``           4135.000  539.000
east   3    ``u_pad_iovdd_e``      ``IOVDD``         4135.000  685.000
east   4    ``u_pad_scan_en``      ``scan_en``       4135.000  832.000
east   5    ``u_pad_bist_en``      ``bist_en``       4135.000  978.000
east   6    ``u_pad_iovss_e``      ``IOVSS``         4135.000  1124.000
east   7    ``u_pad_vss_e1``       ``VSS``           4135.000  1271.000
east   8    ``u_pad_vdd_e1``       ``VDD``           4135.000  1417.000
=====  ===  =====================  ================  ========  ========
