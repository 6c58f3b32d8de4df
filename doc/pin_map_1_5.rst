.. Written by flow/pin_map.py from the final DEF; do not edit.

.. list-table:: Signal pins, in order along each edge
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Count
     - From (um)
     - To (um)
   * - north
     - ``issue_valid``
     - M5
     - 1
     - 4.620
     - 4.620
   * - north
     - ``issue_ready``
     - M5
     - 1
     - 5.484
     - 5.484
   * - north
     - ``issue_data[47]`` to ``[0]``
     - M5
     - 48
     - 6.348
     - 46.572
   * - north
     - ``issue_parity[5]`` to ``[0]``
     - M5
     - 6
     - 47.388
     - 51.660
   * - north
     - ``compl_valid``
     - M5
     - 1
     - 52.524
     - 52.524
   * - north
     - ``compl_ready``
     - M5
     - 1
     - 53.388
     - 53.388
   * - north
     - ``compl_thread``
     - M5
     - 1
     - 54.252
     - 54.252
   * - north
     - ``compl_tag[7]`` to ``[0]``
     - M5
     - 8
     - 55.116
     - 61.068
   * - north
     - ``compl_parity[1]`` to ``[0]``
     - M5
     - 2
     - 61.932
     - 62.796
   * - north
     - ``clk``
     - M5
     - 1
     - 70.140
     - 70.140
   * - north
     - ``rst_n``
     - M5
     - 1
     - 70.332
     - 70.332
   * - north
     - ``result_valid``
     - M5
     - 1
     - 77.580
     - 77.580
   * - north
     - ``result_thread``
     - M5
     - 1
     - 78.204
     - 78.204
   * - north
     - ``result_tag[7]`` to ``[0]``
     - M5
     - 8
     - 78.828
     - 83.244
   * - north
     - ``result_data[63]`` to ``[0]``
     - M5
     - 64
     - 83.868
     - 123.420
   * - north
     - ``result_parity[7]`` to ``[0]``
     - M5
     - 8
     - 124.044
     - 128.460
   * - north
     - ``result_flags[3]`` to ``[0]``
     - M5
     - 4
     - 129.084
     - 130.956
   * - north
     - ``result_cc[1]`` to ``[0]``
     - M5
     - 2
     - 131.580
     - 132.204
   * - north
     - ``result_ctl_parity[1]`` to ``[0]``
     - M5
     - 2
     - 132.828
     - 133.452
   * - north
     - ``status_recovery``
     - M5
     - 1
     - 134.076
     - 134.076
   * - north
     - ``status_rollback``
     - M5
     - 1
     - 134.700
     - 134.700
   * - north
     - ``status_thread``
     - M5
     - 1
     - 135.372
     - 135.372
   * - north
     - ``checkstop``
     - M5
     - 1
     - 135.996
     - 135.996
   * - south
     - ``scan_in[0]``
     - M5
     - 1
     - 8.268
     - 8.268
   * - south
     - ``scan_out[0]``
     - M5
     - 1
     - 9.276
     - 9.276
   * - south
     - ``scan_in[1]``
     - M5
     - 1
     - 25.836
     - 25.836
   * - south
     - ``scan_out[1]``
     - M5
     - 1
     - 26.844
     - 26.844
   * - south
     - ``scan_in[2]``
     - M5
     - 1
     - 43.404
     - 43.404
   * - south
     - ``scan_out[2]``
     - M5
     - 1
     - 44.412
     - 44.412
   * - south
     - ``scan_in[3]``
     - M5
     - 1
     - 60.972
     - 60.972
   * - south
     - ``scan_out[3]``
     - M5
     - 1
     - 61.980
     - 61.980
   * - south
     - ``scan_en``
     - M5
     - 1
     - 70.236
     - 70.236
   * - south
     - ``scan_in[4]``
     - M5
     - 1
     - 78.540
     - 78.540
   * - south
     - ``scan_out[4]``
     - M5
     - 1
     - 79.548
     - 79.548
   * - south
     - ``scan_in[5]``
     - M5
     - 1
     - 96.108
     - 96.108
   * - south
     - ``scan_out[5]``
     - M5
     - 1
     - 97.116
     - 97.116
   * - south
     - ``scan_in[6]``
     - M5
     - 1
     - 113.676
     - 113.676
   * - south
     - ``scan_out[6]``
     - M5
     - 1
     - 114.684
     - 114.684
   * - south
     - ``scan_in[7]``
     - M5
     - 1
     - 131.244
     - 131.244
   * - south
     - ``scan_out[7]``
     - M5
     - 1
     - 132.204
     - 132.204
   * - west
     - ``load_valid``
     - M4
     - 1
     - 90.636
     - 90.636
   * - west
     - ``load_ready``
     - M4
     - 1
     - 90.204
     - 90.204
   * - west
     - ``load_thread``
     - M4
     - 1
     - 89.772
     - 89.772
   * - west
     - ``load_reg[3]`` to ``[0]``
     - M4
     - 4
     - 89.340
     - 87.996
   * - west
     - ``load_tag[7]`` to ``[0]``
     - M4
     - 8
     - 87.564
     - 84.492
   * - west
     - ``load_data[71]`` to ``[0]``
     - M4
     - 72
     - 84.012
     - 52.620
   * - west
     - ``load_ctl_parity[1]`` to ``[0]``
     - M4
     - 2
     - 52.188
     - 51.756
   * - west
     - ``vec_valid``
     - M4
     - 1
     - 46.716
     - 46.716
   * - west
     - ``vec_ready``
     - M4
     - 1
     - 46.428
     - 46.428
   * - west
     - ``vec_thread``
     - M4
     - 1
     - 46.188
     - 46.188
   * - west
     - ``vec_reg[4]`` to ``[0]``
     - M4
     - 5
     - 45.900
     - 44.796
   * - west
     - ``vec_tag[7]`` to ``[0]``
     - M4
     - 8
     - 44.556
     - 42.636
   * - west
     - ``vec_data[127]`` to ``[0]``
     - M4
     - 128
     - 42.348
     - 7.836
   * - west
     - ``vec_parity[15]`` to ``[0]``
     - M4
     - 16
     - 7.548
     - 3.468
   * - west
     - ``vec_ctl_parity[1]`` to ``[0]``
     - M4
     - 2
     - 3.228
     - 2.940

The keep-out is the box (51.527, 41.845) to (61.527, 51.845) um in a die of 140.508 x 93.690 um, with no cells and no metal on M1, M2, M3, M4.

.. list-table:: Supply pins
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - Centres, x (um)
     - y (um)
   * - VDD
     - M9
     - 8
     - 1.600
     - 17.28
     - 9.14 to 130.10
     - 1.071 to 92.619
   * - VSS
     - M9
     - 8
     - 1.600
     - 17.28
     - 5.94 to 126.90
     - 1.071 to 92.619
