.. Written by flow/spare_list.tcl from vpu_line 6_final.odb; not to be edited.

.. csv-table:: Spare cells of vpu_line
   :header: "instance", "cell", "x um", "y um"

   "spare_0_0_nand2_1", "sg13g2_nand2_1", "76.80", "98.28"
   "spare_0_1_nand2_1", "sg13g2_nand2_1", "78.72", "98.28"
   "spare_0_2_nor2_1", "sg13g2_nor2_1", "80.64", "98.28"
   "spare_0_3_nor2_1", "sg13g2_nor2_1", "82.56", "98.28"
   "spare_0_4_inv_1", "sg13g2_inv_1", "84.48", "98.28"
   "spare_0_5_inv_1", "sg13g2_inv_1", "85.92", "98.28"
   "spare_0_6_buf_2", "sg13g2_buf_2", "87.36", "98.28"
   "spare_0_7_mux2_1", "sg13g2_mux2_1", "89.76", "98.28"
   "spare_0_8_sdfrbpq_1", "sg13g2_sdfrbpq_1", "94.56", "98.28"
   "spare_0_9_slgcp_1", "sg13g2_slgcp_1", "111.36", "98.28"
   "spare_1_0_nand2_1", "sg13g2_nand2_1", "264.00", "98.28"
   "spare_1_1_nand2_1", "sg13g2_nand2_1", "265.92", "98.28"
   "spare_1_2_nor2_1", "sg13g2_nor2_1", "267.84", "98.28"
   "spare_1_3_nor2_1", "sg13g2_nor2_1", "269.76", "98.28"
   "spare_1_4_inv_1", "sg13g2_inv_1", "271.68", "98.28"
   "spare_1_5_inv_1", "sg13g2_inv_1", "273.12", "98.28"
   "spare_1_6_buf_2", "sg13g2_buf_2", "274.56", "98.28"
   "spare_1_7_mux2_1", "sg13g2_mux2_1", "276.96", "98.28"
   "spare_1_8_sdfrbpq_1", "sg13g2_sdfrbpq_1", "281.76", "98.28"
   "spare_1_9_slgcp_1", "sg13g2_slgcp_1", "298.56", "98.28"
   "spare_2_0_nand2_1", "sg13g2_nand2_1", "451.20", "98.28"
   "spare_2_1_nand2_1", "sg13g2_nand2_1", "453.12", "98.28"
   "spare_2_2_nor2_1", "sg13g2_nor2_1", "455.04", "98.28"
   "spare_2_3_nor2_1", "sg13g2_nor2_1", "456.96", "98.28"
   "spare_2_4_inv_1", "sg13g2_inv_1", "458.88", "98.28"
   "spare_2_5_inv_1", "sg13g2_inv_1", "460.32", "98.28"
   "spare_2_6_buf_2", "sg13g2_buf_2", "461.76", "98.28"
   "spare_2_7_mux2_1", "sg13g2_mux2_1", "464.16", "98.28"
   "spare_2_8_sdfrbpq_1", "sg13g2_sdfrbpq_1", "468.96", "98.28"
   "spare_2_9_slgcp_1", "sg13g2_slgcp_1", "485.76", "98.28"
   "spare_3_0_nand2_1", "sg13g2_nand2_1", "638.40", "98.28"
   "spare_3_1_nand2_1", "sg13g2_nand2_1", "640.32", "98.28"
   "spare_3_2_nor2_1", "sg13g2_nor2_1", "642.24", "98.28"
   "spare_3_3_nor2_1", "sg13g2_nor2_1", "644.16", "98.28"
   "spare_3_4_inv_1", "sg13g2_inv_1", "646.08", "98.28"
   "spare_3_5_inv_1", "sg13g2_inv_1", "647.52", "98.28"
   "spare_3_6_buf_2", "sg13g2_buf_2", "648.96", "98.28"
   "spare_3_7_mux2_1", "sg13g2_mux2_1", "651.36", "98.28"
   "spare_3_8_sdfrbpq_1", "sg13g2_sdfrbpq_1", "656.16", "98.28"
   "spare_3_9_slgcp_1", "sg13g2_slgcp_1", "672.96", "98.28"
   "spare_4_0_nand2_1", "sg13g2_nand2_1", "825.12", "98.28"
   "spare_4_1_nand2_1", "sg13g2_nand2_1", "827.04", "98.28"
   "spare_4_2_nor2_1", "sg13g2_nor2_1", "828.96", "98.28"
   "spare_4_3_nor2_1", "sg13g2_nor2_1", "830.88", "98.28"
   "spare_4_4_inv_1", "sg13g2_inv_1", "832.80", "98.28"
   "spare_4_5_inv_1", "sg13g2_inv_1", "834.24", "98.28"
   "spare_4_6_buf_2", "sg13g2_buf_2", "835.68", "98.28"
   "spare_4_7_mux2_1", "sg13g2_mux2_1", "838.08", "98.28"
   "spare_4_8_sdfrbpq_1", "sg13g2_sdfrbpq_1", "842.88", "98.28"
   "spare_4_9_slgcp_1", "sg13g2_slgcp_1", "859.68", "98.28"
   "spare_5_0_nand2_1", "sg13g2_nand2_1", "76.80", "287.28"
   "spare_5_1_nand2_1", "sg13g2_nand2_1", "78.72", "287.28"
   "spare_5_2_nor2_1", "sg13g2_nor2_1", "80.64", "287.28"
   "spare_5_3_nor2_1", "sg13g2_nor2_1", "82.56", "287.28"
   "spare_5_4_inv_1", "sg13g2_inv_1", "84.48", "287.28"
   "spare_5_5_inv_1", "sg13g2_inv_1", "85.92", "287.28"
   "spare_5_6_buf_2", "sg13g2_buf_2", "87.36", "287.28"
   "spare_5_7_mux2_1", "sg13g2_mux2_1", "89.76", "287.28"
   "spare_5_8_sdfrbpq_1", "sg13g2_sdfrbpq_1", "94.56", "287.28"
   "spare_5_9_slgcp_1", "sg13g2_slgcp_1", "111.36", "287.28"
   "spare_6_0_nand2_1", "sg13g2_nand2_1", "264.00", "287.28"
   "spare_6_1_nand2_1", "sg13g2_nand2_1", "265.92", "287.28"
   "spare_6_2_nor2_1", "sg13g2_nor2_1", "267.84", "287.28"
   "spare_6_3_nor2_1", "sg13g2_nor2_1", "269.76", "287.28"
   "spare_6_4_inv_1", "sg13g2_inv_1", "271.68", "287.28"
   "spare_6_5_inv_1", "sg13g2_inv_1", "273.12", "287.28"
   "spare_6_6_buf_2", "sg13g2_buf_2", "274.56", "287.28"
   "spare_6_7_mux2_1", "sg13g2_mux2_1", "276.96", "287.28"
   "spare_6_8_sdfrbpq_1", "sg13g2_sdfrbpq_1", "281.76", "287.28"
   "spare_6_9_slgcp_1", "sg13g2_slgcp_1", "298.56", "287.28"
   "spare_7_0_nand2_1", "sg13g2_nand2_1", "451.20", "287.28"
   "spare_7_1_nand2_1", "sg13g2_nand2_1", "453.12", "287.28"
   "spare_7_2_nor2_1", "sg13g2_nor2_1", "455.04", "287.28"
   "spare_7_3_nor2_1", "sg13g2_nor2_1", "456.96", "287.28"
   "spare_7_4_inv_1", "sg13g2_inv_1", "458.88", "287.28"
   "spare_7_5_inv_1", "sg13g2_inv_1", "460.32", "287.28"
   "spare_7_6_buf_2", "sg13g2_buf_2", "461.76", "287.28"
   "spare_7_7_mux2_1", "sg13g2_mux2_1", "464.16", "287.28"
   "spare_7_8_sdfrbpq_1", "sg13g2_sdfrbpq_1", "468.96", "287.28"
   "spare_7_9_slgcp_1", "sg13g2_slgcp_1", "485.76", "287.28"
   "spare_8_0_nand2_1", "sg13g2_nand2_1", "638.40", "287.28"
   "spare_8_1_nand2_1", "sg13g2_nand2_1", "640.32", "287.28"
   "spare_8_2_nor2_1", "sg13g2_nor2_1", "642.24", "287.28"
   "spare_8_3_nor2_1", "sg13g2_nor2_1", "644.16", "287.28"
   "spare_8_4_inv_1", "sg13g2_inv_1", "646.08", "287.28"
   "spare_8_5_inv_1", "sg13g2_inv_1", "647.52", "287.28"
   "spare_8_6_buf_2", "sg13g2_buf_2", "648.96", "287.28"
   "spare_8_7_mux2_1", "sg13g2_mux2_1", "651.36", "287.28"
   "spare_8_8_sdfrbpq_1", "sg13g2_sdfrbpq_1", "656.16", "287.28"
   "spare_8_9_slgcp_1", "sg13g2_slgcp_1", "672.96", "287.28"
   "spare_9_0_nand2_1", "sg13g2_nand2_1", "825.12", "287.28"
   "spare_9_1_nand2_1", "sg13g2_nand2_1", "827.04", "287.28"
   "spare_9_2_nor2_1", "sg13g2_nor2_1", "828.96", "287.28"
   "spare_9_3_nor2_1", "sg13g2_nor2_1", "830.88", "287.28"
   "spare_9_4_inv_1", "sg13g2_inv_1", "832.80", "287.28"
   "spare_9_5_inv_1", "sg13g2_inv_1", "834.24", "287.28"
   "spare_9_6_buf_2", "sg13g2_buf_2", "835.68", "287.28"
   "spare_9_7_mux2_1", "sg13g2_mux2_1", "838.08", "287.28"
   "spare_9_8_sdfrbpq_1", "sg13g2_sdfrbpq_1", "842.88", "287.28"
   "spare_9_9_slgcp_1", "sg13g2_slgcp_1", "859.68", "287.28"
   "spare_10_0_nand2_1", "sg13g2_nand2_1", "76.80", "472.50"
   "spare_10_1_nand2_1", "sg13g2_nand2_1", "78.72", "472.50"
   "spare_10_2_nor2_1", "sg13g2_nor2_1", "80.64", "472.50"
   "spare_10_3_nor2_1", "sg13g2_nor2_1", "82.56", "472.50"
   "spare_10_4_inv_1", "sg13g2_inv_1", "84.48", "472.50"
   "spare_10_5_inv_1", "sg13g2_inv_1", "85.92", "472.50"
   "spare_10_6_buf_2", "sg13g2_buf_2", "87.36", "472.50"
   "spare_10_7_mux2_1", "sg13g2_mux2_1", "89.76", "472.50"
   "spare_10_8_sdfrbpq_1", "sg13g2_sdfrbpq_1", "94.56", "472.50"
   "spare_10_9_slgcp_1", "sg13g2_slgcp_1", "111.36", "472.50"
   "spare_11_0_nand2_1", "sg13g2_nand2_1", "264.00", "472.50"
   "spare_11_1_nand2_1", "sg13g2_nand2_1", "265.92", "472.50"
   "spare_11_2_nor2_1", "sg13g2_nor2_1", "267.84", "472.50"
   "spare_11_3_nor2_1", "sg13g2_nor2_1", "269.76", "472.50"
   "spare_11_4_inv_1", "sg13g2_inv_1", "271.68", "472.50"
   "spare_11_5_inv_1", "sg13g2_inv_1", "273.12", "472.50"
   "spare_11_6_buf_2", "sg13g2_buf_2", "274.56", "472.50"
   "spare_11_7_mux2_1", "sg13g2_mux2_1", "276.96", "472.50"
   "spare_11_8_sdfrbpq_1", "sg13g2_sdfrbpq_1", "281.76", "472.50"
   "spare_11_9_slgcp_1", "sg13g2_slgcp_1", "298.56", "472.50"
   "spare_12_0_nand2_1", "sg13g2_nand2_1", "451.20", "472.50"
   "spare_12_1_nand2_1", "sg13g2_nand2_1", "453.12", "472.50"
   "spare_12_2_nor2_1", "sg13g2_nor2_1", "455.04", "472.50"
   "spare_12_3_nor2_1", "sg13g2_nor2_1", "456.96", "472.50"
   "spare_12_4_inv_1", "sg13g2_inv_1", "458.88", "472.50"
   "spare_12_5_inv_1", "sg13g2_inv_1", "460.32", "472.50"
   "spare_12_6_buf_2", "sg13g2_buf_2", "461.76", "472.50"
   "spare_12_7_mux2_1", "sg13g2_mux2_1", "464.16", "472.50"
   "spare_12_8_sdfrbpq_1", "sg13g2_sdfrbpq_1", "468.96", "472.50"
   "spare_12_9_slgcp_1", "sg13g2_slgcp_1", "485.76", "472.50"
   "spare_13_0_nand2_1", "sg13g2_nand2_1", "638.40", "472.50"
   "spare_13_1_nand2_1", "sg13g2_nand2_1", "640.32", "472.50"
   "spare_13_2_nor2_1", "sg13g2_nor2_1", "642.24", "472.50"
   "spare_13_3_nor2_1", "sg13g2_nor2_1", "644.16", "472.50"
   "spare_13_4_inv_1", "sg13g2_inv_1", "646.08", "472.50"
   "spare_13_5_inv_1", "sg13g2_inv_1", "647.52", "472.50"
   "spare_13_6_buf_2", "sg13g2_buf_2", "648.96", "472.50"
   "spare_13_7_mux2_1", "sg13g2_mux2_1", "651.36", "472.50"
   "spare_13_8_sdfrbpq_1", "sg13g2_sdfrbpq_1", "656.16", "472.50"
   "spare_13_9_slgcp_1", "sg13g2_slgcp_1", "672.96", "472.50"
   "spare_14_0_nand2_1", "sg13g2_nand2_1", "825.12", "472.50"
   "spare_14_1_nand2_1", "sg13g2_nand2_1", "827.04", "472.50"
   "spare_14_2_nor2_1", "sg13g2_nor2_1", "828.96", "472.50"
   "spare_14_3_nor2_1", "sg13g2_nor2_1", "830.88", "472.50"
   "spare_14_4_inv_1", "sg13g2_inv_1", "832.80", "472.50"
   "spare_14_5_inv_1", "sg13g2_inv_1", "834.24", "472.50"
   "spare_14_6_buf_2", "sg13g2_buf_2", "835.68", "472.50"
   "spare_14_7_mux2_1", "sg13g2_mux2_1", "838.08", "472.50"
   "spare_14_8_sdfrbpq_1", "sg13g2_sdfrbpq_1", "842.88", "472.50"
   "spare_14_9_slgcp_1", "sg13g2_slgcp_1", "859.68", "472.50"
   "spare_15_0_nand2_1", "sg13g2_nand2_1", "76.80", "846.72"
   "spare_15_1_nand2_1", "sg13g2_nand2_1", "78.72", "846.72"
   "spare_15_2_nor2_1", "sg13g2_nor2_1", "80.64", "846.72"
   "spare_15_3_nor2_1", "sg13g2_nor2_1", "82.56", "846.72"
   "spare_15_4_inv_1", "sg13g2_inv_1", "84.48", "846.72"
   "spare_15_5_inv_1", "sg13g2_inv_1", "85.92", "846.72"
   "spare_15_6_buf_2", "sg13g2_buf_2", "87.36", "846.72"
   "spare_15_7_mux2_1", "sg13g2_mux2_1", "89.76", "846.72"
   "spare_15_8_sdfrbpq_1", "sg13g2_sdfrbpq_1", "94.56", "846.72"
   "spare_15_9_slgcp_1", "sg13g2_slgcp_1", "111.36", "846.72"
   "spare_16_0_nand2_1", "sg13g2_nand2_1", "264.00", "846.72"
   "spare_16_1_nand2_1", "sg13g2_nand2_1", "265.92", "846.72"
   "spare_16_2_nor2_1", "sg13g2_nor2_1", "267.84", "846.72"
   "spare_16_3_nor2_1", "sg13g2_nor2_1", "269.76", "846.72"
   "spare_16_4_inv_1", "sg13g2_inv_1", "271.68", "846.72"
   "spare_16_5_inv_1", "sg13g2_inv_1", "273.12", "846.72"
   "spare_16_6_buf_2", "sg13g2_buf_2", "274.56", "846.72"
   "spare_16_7_mux2_1", "sg13g2_mux2_1", "276.96", "846.72"
   "spare_16_8_sdfrbpq_1", "sg13g2_sdfrbpq_1", "281.76", "846.72"
   "spare_16_9_slgcp_1", "sg13g2_slgcp_1", "298.56", "846.72"
   "spare_17_0_nand2_1", "sg13g2_nand2_1", "451.20", "846.72"
   "spare_17_1_nand2_1", "sg13g2_nand2_1", "453.12", "846.72"
   "spare_17_2_nor2_1", "sg13g2_nor2_1", "455.04", "846.72"
   "spare_17_3_nor2_1", "sg13g2_nor2_1", "456.96", "846.72"
   "spare_17_4_inv_1", "sg13g2_inv_1", "458.88", "846.72"
   "spare_17_5_inv_1", "sg13g2_inv_1", "460.32", "846.72"
   "spare_17_6_buf_2", "sg13g2_buf_2", "461.76", "846.72"
   "spare_17_7_mux2_1", "sg13g2_mux2_1", "464.16", "846.72"
   "spare_17_8_sdfrbpq_1", "sg13g2_sdfrbpq_1", "468.96", "846.72"
   "spare_17_9_slgcp_1", "sg13g2_slgcp_1", "485.76", "846.72"
   "spare_18_0_nand2_1", "sg13g2_nand2_1", "638.40", "846.72"
   "spare_18_1_nand2_1", "sg13g2_nand2_1", "640.32", "846.72"
   "spare_18_2_nor2_1", "sg13g2_nor2_1", "642.24", "846.72"
   "spare_18_3_nor2_1", "sg13g2_nor2_1", "644.16", "846.72"
   "spare_18_4_inv_1", "sg13g2_inv_1", "646.08", "846.72"
   "spare_18_5_inv_1", "sg13g2_inv_1", "647.52", "846.72"
   "spare_18_6_buf_2", "sg13g2_buf_2", "648.96", "846.72"
   "spare_18_7_mux2_1", "sg13g2_mux2_1", "651.36", "846.72"
   "spare_18_8_sdfrbpq_1", "sg13g2_sdfrbpq_1", "656.16", "846.72"
   "spare_18_9_slgcp_1", "sg13g2_slgcp_1", "672.96", "846.72"
