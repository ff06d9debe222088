.. Written by flow/spare_list.tcl from vpu 6_final.odb; not to be edited.

.. csv-table:: Spare cells of vpu
   :header: "instance", "cell", "x um", "y um"

   "spare_0_0_nand2_1", "sg13g2_nand2_1", "289.44", "309.96"
   "spare_0_1_nand2_1", "sg13g2_nand2_1", "291.36", "309.96"
   "spare_0_2_nor2_1", "sg13g2_nor2_1", "293.28", "309.96"
   "spare_0_3_nor2_1", "sg13g2_nor2_1", "295.20", "309.96"
   "spare_0_4_inv_1", "sg13g2_inv_1", "297.12", "309.96"
   "spare_0_5_inv_1", "sg13g2_inv_1", "298.56", "309.96"
   "spare_0_6_buf_2", "sg13g2_buf_2", "300.00", "309.96"
   "spare_0_7_mux2_1", "sg13g2_mux2_1", "302.40", "309.96"
   "spare_0_8_sdfrbpq_1", "sg13g2_sdfrbpq_1", "307.20", "309.96"
   "spare_0_9_slgcp_1", "sg13g2_slgcp_1", "324.00", "309.96"
   "spare_1_0_nand2_1", "sg13g2_nand2_1", "891.36", "309.96"
   "spare_1_1_nand2_1", "sg13g2_nand2_1", "893.28", "309.96"
   "spare_1_2_nor2_1", "sg13g2_nor2_1", "895.20", "309.96"
   "spare_1_3_nor2_1", "sg13g2_nor2_1", "897.12", "309.96"
   "spare_1_4_inv_1", "sg13g2_inv_1", "899.04", "309.96"
   "spare_1_5_inv_1", "sg13g2_inv_1", "900.48", "309.96"
   "spare_1_6_buf_2", "sg13g2_buf_2", "901.92", "309.96"
   "spare_1_7_mux2_1", "sg13g2_mux2_1", "904.32", "309.96"
   "spare_1_8_sdfrbpq_1", "sg13g2_sdfrbpq_1", "909.12", "309.96"
   "spare_1_9_slgcp_1", "sg13g2_slgcp_1", "925.92", "309.96"
   "spare_2_0_nand2_1", "sg13g2_nand2_1", "1492.80", "309.96"
   "spare_2_1_nand2_1", "sg13g2_nand2_1", "1494.72", "309.96"
   "spare_2_2_nor2_1", "sg13g2_nor2_1", "1496.64", "309.96"
   "spare_2_3_nor2_1", "sg13g2_nor2_1", "1498.56", "309.96"
   "spare_2_4_inv_1", "sg13g2_inv_1", "1500.48", "309.96"
   "spare_2_5_inv_1", "sg13g2_inv_1", "1501.92", "309.96"
   "spare_2_6_buf_2", "sg13g2_buf_2", "1503.36", "309.96"
   "spare_2_7_mux2_1", "sg13g2_mux2_1", "1505.76", "309.96"
   "spare_2_8_sdfrbpq_1", "sg13g2_sdfrbpq_1", "1510.56", "309.96"
   "spare_2_9_slgcp_1", "sg13g2_slgcp_1", "1527.36", "309.96"
   "spare_3_0_nand2_1", "sg13g2_nand2_1", "2696.16", "309.96"
   "spare_3_1_nand2_1", "sg13g2_nand2_1", "2698.08", "309.96"
   "spare_3_2_nor2_1", "sg13g2_nor2_1", "2700.00", "309.96"
   "spare_3_3_nor2_1", "sg13g2_nor2_1", "2701.92", "309.96"
   "spare_3_4_inv_1", "sg13g2_inv_1", "2703.84", "309.96"
   "spare_3_5_inv_1", "sg13g2_inv_1", "2705.28", "309.96"
   "spare_3_6_buf_2", "sg13g2_buf_2", "2706.72", "309.96"
   "spare_3_7_mux2_1", "sg13g2_mux2_1", "2709.12", "309.96"
   "spare_3_8_sdfrbpq_1", "sg13g2_sdfrbpq_1", "2713.92", "309.96"
   "spare_3_9_slgcp_1", "sg13g2_slgcp_1", "2730.72", "309.96"
   "spare_4_0_nand2_1", "sg13g2_nand2_1", "3297.60", "309.96"
   "spare_4_1_nand2_1", "sg13g2_nand2_1", "3299.52", "309.96"
   "spare_4_2_nor2_1", "sg13g2_nor2_1", "3301.44", "309.96"
   "spare_4_3_nor2_1", "sg13g2_nor2_1", "3303.36", "309.96"
   "spare_4_4_inv_1", "sg13g2_inv_1", "3305.28", "309.96"
   "spare_4_5_inv_1", "sg13g2_inv_1", "3306.72", "309.96"
   "spare_4_6_buf_2", "sg13g2_buf_2", "3308.16", "309.96"
   "spare_4_7_mux2_1", "sg13g2_mux2_1", "3310.56", "309.96"
   "spare_4_8_sdfrbpq_1", "sg13g2_sdfrbpq_1", "3315.36", "309.96"
   "spare_4_9_slgcp_1", "sg13g2_slgcp_1", "3332.16", "309.96"
   "spare_5_0_nand2_1", "sg13g2_nand2_1", "289.44", "910.98"
   "spare_5_1_nand2_1", "sg13g2_nand2_1", "291.36", "910.98"
   "spare_5_2_nor2_1", "sg13g2_nor2_1", "293.28", "910.98"
   "spare_5_3_nor2_1", "sg13g2_nor2_1", "295.20", "910.98"
   "spare_5_4_inv_1", "sg13g2_inv_1", "297.12", "910.98"
   "spare_5_5_inv_1", "sg13g2_inv_1", "298.56", "910.98"
   "spare_5_6_buf_2", "sg13g2_buf_2", "300.00", "910.98"
   "spare_5_7_mux2_1", "sg13g2_mux2_1", "302.40", "910.98"
   "spare_5_8_sdfrbpq_1", "sg13g2_sdfrbpq_1", "307.20", "910.98"
   "spare_5_9_slgcp_1", "sg13g2_slgcp_1", "324.00", "910.98"
   "spare_6_0_nand2_1", "sg13g2_nand2_1", "891.36", "910.98"
   "spare_6_1_nand2_1", "sg13g2_nand2_1", "893.28", "910.98"
   "spare_6_2_nor2_1", "sg13g2_nor2_1", "895.20", "910.98"
   "spare_6_3_nor2_1", "sg13g2_nor2_1", "897.12", "910.98"
   "spare_6_4_inv_1", "sg13g2_inv_1", "899.04", "910.98"
   "spare_6_5_inv_1", "sg13g2_inv_1", "900.48", "910.98"
   "spare_6_6_buf_2", "sg13g2_buf_2", "901.92", "910.98"
   "spare_6_7_mux2_1", "sg13g2_mux2_1", "904.32", "910.98"
   "spare_6_8_sdfrbpq_1", "sg13g2_sdfrbpq_1", "909.12", "910.98"
   "spare_6_9_slgcp_1", "sg13g2_slgcp_1", "925.92", "910.98"
   "spare_7_0_nand2_1", "sg13g2_nand2_1", "1492.80", "910.98"
   "spare_7_1_nand2_1", "sg13g2_nand2_1", "1494.72", "910.98"
   "spare_7_2_nor2_1", "sg13g2_nor2_1", "1496.64", "910.98"
   "spare_7_3_nor2_1", "sg13g2_nor2_1", "1498.56", "910.98"
   "spare_7_4_inv_1", "sg13g2_inv_1", "1500.48", "910.98"
   "spare_7_5_inv_1", "sg13g2_inv_1", "1501.92", "910.98"
   "spare_7_6_buf_2", "sg13g2_buf_2", "1503.36", "910.98"
   "spare_7_7_mux2_1", "sg13g2_mux2_1", "1505.76", "910.98"
   "spare_7_8_sdfrbpq_1", "sg13g2_sdfrbpq_1", "1510.56", "910.98"
   "spare_7_9_slgcp_1", "sg13g2_slgcp_1", "1527.36", "910.98"
   "spare_8_0_nand2_1", "sg13g2_nand2_1", "2696.16", "910.98"
   "spare_8_1_nand2_1", "sg13g2_nand2_1", "2698.08", "910.98"
   "spare_8_2_nor2_1", "sg13g2_nor2_1", "2700.00", "910.98"
   "spare_8_3_nor2_1", "sg13g2_nor2_1", "2701.92", "910.98"
   "spare_8_4_inv_1", "sg13g2_inv_1", "2703.84", "910.98"
   "spare_8_5_inv_1", "sg13g2_inv_1", "2705.28", "910.98"
   "spare_8_6_buf_2", "sg13g2_buf_2", "2706.72", "910.98"
   "spare_8_7_mux2_1", "sg13g2_mux2_1", "2709.12", "910.98"
   "spare_8_8_sdfrbpq_1", "sg13g2_sdfrbpq_1", "2713.92", "910.98"
   "spare_8_9_slgcp_1", "sg13g2_slgcp_1", "2730.72", "910.98"
   "spare_9_0_nand2_1", "sg13g2_nand2_1", "3297.60", "910.98"
   "spare_9_1_nand2_1", "sg13g2_nand2_1", "3299.52", "910.98"
   "spare_9_2_nor2_1", "sg13g2_nor2_1", "3301.44", "910.98"
   "spare_9_3_nor2_1", "sg13g2_nor2_1", "3303.36", "910.98"
   "spare_9_4_inv_1", "sg13g2_inv_1", "3305.28", "910.98"
   "spare_9_5_inv_1", "sg13g2_inv_1", "3306.72", "910.98"
   "spare_9_6_buf_2", "sg13g2_buf_2", "3308.16", "910.98"
   "spare_9_7_mux2_1", "sg13g2_mux2_1", "3310.56", "910.98"
   "spare_9_8_sdfrbpq_1", "sg13g2_sdfrbpq_1", "3315.36", "910.98"
   "spare_9_9_slgcp_1", "sg13g2_slgcp_1", "3332.16", "910.98"
