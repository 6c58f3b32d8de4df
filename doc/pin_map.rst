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
     - 4.908
     - 4.908
   * - north
     - ``issue_ready``
     - M5
     - 1
     - 5.820
     - 5.820
   * - north
     - ``issue_data[47]`` to ``[0]``
     - M5
     - 48
     - 6.684
     - 49.116
   * - north
     - ``issue_parity[5]`` to ``[0]``
     - M5
     - 6
     - 50.028
     - 54.540
   * - north
     - ``compl_valid``
     - M5
     - 1
     - 55.452
     - 55.452
   * - north
     - ``compl_ready``
     - M5
     - 1
     - 56.364
     - 56.364
   * - north
     - ``compl_thread``
     - M5
     - 1
     - 57.228
     - 57.228
   * - north
     - ``compl_tag[7]`` to ``[0]``
     - M5
     - 8
     - 58.140
     - 64.476
   * - north
     - ``compl_parity[1]`` to ``[0]``
     - M5
     - 2
     - 65.388
     - 66.300
   * - north
     - ``clk``
     - M5
     - 1
     - 74.028
     - 74.028
   * - north
     - ``rst_n``
     - M5
     - 1
     - 74.220
     - 74.220
   * - north
     - ``result_valid``
     - M5
     - 1
     - 81.900
     - 81.900
   * - north
     - ``result_thread``
     - M5
     - 1
     - 82.572
     - 82.572
   * - north
     - ``result_tag[7]`` to ``[0]``
     - M5
     - 8
     - 83.196
     - 87.852
   * - north
     - ``result_data[63]`` to ``[0]``
     - M5
     - 64
     - 88.524
     - 130.236
   * - north
     - ``result_parity[7]`` to ``[0]``
     - M5
     - 8
     - 130.908
     - 135.564
   * - north
     - ``result_flags[3]`` to ``[0]``
     - M5
     - 4
     - 136.236
     - 138.204
   * - north
     - ``result_cc[1]`` to ``[0]``
     - M5
     - 2
     - 138.876
     - 139.548
   * - north
     - ``result_ctl_parity[1]`` to ``[0]``
     - M5
     - 2
     - 140.172
     - 140.844
   * - north
     - ``status_recovery``
     - M5
     - 1
     - 141.516
     - 141.516
   * - north
     - ``status_rollback``
     - M5
     - 1
     - 142.188
     - 142.188
   * - north
     - ``status_thread``
     - M5
     - 1
     - 142.860
     - 142.860
   * - north
     - ``checkstop``
     - M5
     - 1
     - 143.484
     - 143.484
   * - south
     - ``scan_in[0]``
     - M5
     - 1
     - 8.748
     - 8.748
   * - south
     - ``scan_out[0]``
     - M5
     - 1
     - 9.756
     - 9.756
   * - south
     - ``scan_in[1]``
     - M5
     - 1
     - 27.324
     - 27.324
   * - south
     - ``scan_out[1]``
     - M5
     - 1
     - 28.284
     - 28.284
   * - south
     - ``scan_in[2]``
     - M5
     - 1
     - 45.852
     - 45.852
   * - south
     - ``scan_out[2]``
     - M5
     - 1
     - 46.860
     - 46.860
   * - south
     - ``scan_in[3]``
     - M5
     - 1
     - 64.380
     - 64.380
   * - south
     - ``scan_out[3]``
     - M5
     - 1
     - 65.388
     - 65.388
   * - south
     - ``scan_en``
     - M5
     - 1
     - 74.124
     - 74.124
   * - south
     - ``scan_in[4]``
     - M5
     - 1
     - 82.908
     - 82.908
   * - south
     - ``scan_out[4]``
     - M5
     - 1
     - 83.916
     - 83.916
   * - south
     - ``scan_in[5]``
     - M5
     - 1
     - 101.436
     - 101.436
   * - south
     - ``scan_out[5]``
     - M5
     - 1
     - 102.444
     - 102.444
   * - south
     - ``scan_in[6]``
     - M5
     - 1
     - 119.964
     - 119.964
   * - south
     - ``scan_out[6]``
     - M5
     - 1
     - 120.972
     - 120.972
   * - south
     - ``scan_in[7]``
     - M5
     - 1
     - 138.540
     - 138.540
   * - south
     - ``scan_out[7]``
     - M5
     - 1
     - 139.500
     - 139.500
   * - west
     - ``load_valid``
     - M4
     - 1
     - 95.628
     - 95.628
   * - west
     - ``load_ready``
     - M4
     - 1
     - 95.148
     - 95.148
   * - west
     - ``load_thread``
     - M4
     - 1
     - 94.668
     - 94.668
   * - west
     - ``load_reg[3]`` to ``[0]``
     - M4
     - 4
     - 94.236
     - 92.844
   * - west
     - ``load_tag[7]`` to ``[0]``
     - M4
     - 8
     - 92.364
     - 89.100
   * - west
     - ``load_data[71]`` to ``[0]``
     - M4
     - 72
     - 88.620
     - 55.500
   * - west
     - ``load_ctl_parity[1]`` to ``[0]``
     - M4
     - 2
     - 55.068
     - 54.588
   * - west
     - ``vec_valid``
     - M4
     - 1
     - 49.260
     - 49.260
   * - west
     - ``vec_ready``
     - M4
     - 1
     - 48.972
     - 48.972
   * - west
     - ``vec_thread``
     - M4
     - 1
     - 48.684
     - 48.684
   * - west
     - ``vec_reg[4]`` to ``[0]``
     - M4
     - 5
     - 48.396
     - 47.244
   * - west
     - ``vec_tag[7]`` to ``[0]``
     - M4
     - 8
     - 46.956
     - 44.988
   * - west
     - ``vec_data[127]`` to ``[0]``
     - M4
     - 128
     - 44.700
     - 8.268
   * - west
     - ``vec_parity[15]`` to ``[0]``
     - M4
     - 16
     - 7.980
     - 3.660
   * - west
     - ``vec_ctl_parity[1]`` to ``[0]``
     - M4
     - 2
     - 3.372
     - 3.084

The keep-out is the box (54.638, 44.410) to (64.638, 54.410) um in a die of 148.284 x 98.820 um, with no cells and no metal on M1, M2, M3, M4.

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
     - 1.071 to 97.749
   * - VSS
     - M9
     - 9
     - 1.600
     - 17.28
     - 5.94 to 144.18
     - 1.071 to 97.749
