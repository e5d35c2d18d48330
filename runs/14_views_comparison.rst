Run 14: timing models against the flat run
==========================================

Generated file: the table below was written by ``scripts/views_check.py table``
(called by ``scripts/views_check.sh`` in run 14's ``make signoff``) into
build/views/check/comparison.rst, and copied here unchanged. Figures in ps.
"flat" is the routed database with signoff's parasitics at the corner, "model"
the Liberty model in a wrapper against the standalone SDC; the first pair is
without derates, the second with the sign-off derates (on the model's
instance). A judged figure may differ by 10 ps or 1% of its clock's period.
In func, scan_out is held at 0 and has no path in either; it is not listed.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - port
     - clock
     - figure
     - flat
     - model
     - difference
     - judged
     - flat, sign-off derates
     - model, derated instance
     - difference
   * - func
     - SS
     - mod_data[0]
     - clk_mod
     - setup slack
     - 358.9
     - 360.9
     - +2.1
     - ok
     - 322.0
     - 346.5
     - +24.5
   * - func
     - SS
     - mod_data[0]
     - clk_mod
     - hold slack
     - 121.7
     - 120.8
     - -1.0
     - ok
     - 86.1
     - 107.0
     - +21.0
   * - func
     - SS
     - mod_data[15]
     - clk_mod
     - setup slack
     - 351.9
     - 353.5
     - +1.6
     - ok
     - 315.5
     - 339.0
     - +23.5
   * - func
     - SS
     - mod_data[15]
     - clk_mod
     - hold slack
     - 126.0
     - 125.7
     - -0.3
     - ok
     - 91.0
     - 112.0
     - +21.0
   * - func
     - SS
     - scan_in[0]
     - clk_div4
     - setup slack
     - 179.0
     - 260.7
     - +81.6
     - -
     - 136.7
     - 246.2
     - +109.5
   * - func
     - SS
     - scan_in[0]
     - clk_div4
     - hold slack
     - 217.1
     - 216.7
     - -0.3
     - ok
     - 175.7
     - 203.0
     - +27.3
   * - func
     - SS
     - ring_in_data[0]
     - clk_ring
     - setup slack
     - 5428.2
     - 5430.3
     - +2.1
     - ok
     - 5408.4
     - 5426.1
     - +17.7
   * - func
     - SS
     - ring_in_data[0]
     - clk_ring
     - hold slack
     - 82.5
     - 82.2
     - -0.3
     - ok
     - 69.2
     - 78.4
     - +9.2
   * - func
     - SS
     - ring_in_strobe
     - clk_ring
     - setup slack
     - 5313.1
     - 5312.4
     - -0.7
     - ok
     - 5287.3
     - 5308.3
     - +21.1
   * - func
     - SS
     - ring_in_strobe
     - clk_ring
     - hold slack
     - 60.9
     - 63.5
     - +2.6
     - ok
     - 49.3
     - 59.7
     - +10.4
   * - func
     - SS
     - scan_in[3]
     - clk_ring
     - setup slack
     - 5595.6
     - 5597.5
     - +1.8
     - ok
     - 5584.0
     - 5593.4
     - +9.3
   * - func
     - SS
     - scan_in[3]
     - clk_ring
     - hold slack
     - 44.0
     - 44.8
     - +0.8
     - ok
     - 32.5
     - 41.0
     - +8.5
   * - func
     - SS
     - ring_out_data[0]
     - clk_ring
     - late arrival
     - 236.5
     - 229.0
     - -7.5
     - ok
     - 248.3
     - 239.9
     - -8.4
   * - func
     - SS
     - ring_out_data[0]
     - clk_ring
     - early arrival
     - 223.9
     - 227.5
     - +3.6
     - -
     - 212.7
     - 216.7
     - +4.0
   * - func
     - SS
     - ring_out_strobe
     - clk_ring
     - late arrival
     - 254.2
     - 246.7
     - -7.5
     - ok
     - 266.9
     - 258.5
     - -8.4
   * - func
     - SS
     - ring_out_strobe
     - clk_ring
     - early arrival
     - 239.8
     - 243.5
     - +3.6
     - -
     - 227.8
     - 231.8
     - +4.0
   * - func
     - SS
     - bb_i[0]
     - clk_div4
     - late arrival
     - 435.3
     - 430.6
     - -4.7
     - ok
     - 457.0
     - 452.0
     - -5.1
   * - func
     - SS
     - bb_i[0]
     - clk_div4
     - early arrival
     - 409.9
     - 429.5
     - +19.6
     - -
     - 389.4
     - 408.2
     - +18.7
   * - func
     - SS
     - bb_i[15]
     - clk_div4
     - late arrival
     - 430.6
     - 425.6
     - -5.0
     - ok
     - 452.1
     - 446.7
     - -5.4
   * - func
     - SS
     - bb_i[15]
     - clk_div4
     - early arrival
     - 403.9
     - 424.0
     - +20.1
     - -
     - 383.6
     - 402.9
     - +19.3
   * - func
     - SS
     - bb_q[0]
     - clk_div4
     - late arrival
     - 438.6
     - 433.9
     - -4.7
     - ok
     - 460.5
     - 455.4
     - -5.0
   * - func
     - SS
     - bb_q[0]
     - clk_div4
     - early arrival
     - 407.2
     - 427.3
     - +20.1
     - -
     - 386.8
     - 406.0
     - +19.2
   * - func
     - SS
     - bb_valid
     - clk_div4
     - late arrival
     - 450.1
     - 445.4
     - -4.7
     - ok
     - 472.6
     - 467.6
     - -5.1
   * - func
     - SS
     - bb_valid
     - clk_div4
     - early arrival
     - 422.6
     - 440.4
     - +17.9
     - -
     - 401.4
     - 418.5
     - +17.1
   * - func
     - SS
     - bb_clk
     - bb_clk
     - clock late
     - 523.3
     - 518.6
     - -4.7
     - ok
     - 549.5
     - 544.4
     - -5.1
   * - func
     - SS
     - bb_clk
     - bb_clk
     - clock early
     - 499.5
     - 518.6
     - +19.1
     - -
     - 474.6
     - 492.8
     - +18.2
   * - func
     - FF
     - mod_data[0]
     - clk_mod
     - setup slack
     - 459.9
     - 460.8
     - +0.9
     - ok
     - 438.4
     - 451.7
     - +13.3
   * - func
     - FF
     - mod_data[0]
     - clk_mod
     - hold slack
     - 44.8
     - 44.4
     - -0.5
     - ok
     - 23.2
     - 35.8
     - +12.6
   * - func
     - FF
     - mod_data[15]
     - clk_mod
     - setup slack
     - 455.4
     - 456.1
     - +0.7
     - ok
     - 434.1
     - 447.1
     - +13.0
   * - func
     - FF
     - mod_data[15]
     - clk_mod
     - hold slack
     - 49.8
     - 49.5
     - -0.3
     - ok
     - 28.5
     - 40.9
     - +12.4
   * - func
     - FF
     - scan_in[0]
     - clk_div4
     - setup slack
     - 336.4
     - 417.2
     - +80.8
     - -
     - 311.8
     - 408.1
     - +96.3
   * - func
     - FF
     - scan_in[0]
     - clk_div4
     - hold slack
     - 84.9
     - 84.6
     - -0.3
     - ok
     - 60.4
     - 76.1
     - +15.7
   * - func
     - FF
     - ring_in_data[0]
     - clk_ring
     - setup slack
     - 5556.9
     - 5557.9
     - +1.0
     - ok
     - 5545.6
     - 5555.2
     - +9.6
   * - func
     - FF
     - ring_in_data[0]
     - clk_ring
     - hold slack
     - 32.4
     - 31.8
     - -0.5
     - ok
     - 24.5
     - 29.4
     - +4.9
   * - func
     - FF
     - ring_in_strobe
     - clk_ring
     - setup slack
     - 5478.1
     - 5478.7
     - +0.5
     - ok
     - 5462.7
     - 5476.1
     - +13.4
   * - func
     - FF
     - ring_in_strobe
     - clk_ring
     - hold slack
     - 31.8
     - 31.9
     - +0.1
     - ok
     - 24.7
     - 29.5
     - +4.8
   * - func
     - FF
     - scan_in[3]
     - clk_ring
     - setup slack
     - 5647.6
     - 5647.3
     - -0.2
     - ok
     - 5640.6
     - 5644.7
     - +4.1
   * - func
     - FF
     - scan_in[3]
     - clk_ring
     - hold slack
     - 15.8
     - 16.5
     - +0.7
     - ok
     - 8.8
     - 14.0
     - +5.2
   * - func
     - FF
     - ring_out_data[0]
     - clk_ring
     - late arrival
     - 127.3
     - 125.1
     - -2.3
     - ok
     - 133.7
     - 131.1
     - -2.7
   * - func
     - FF
     - ring_out_data[0]
     - clk_ring
     - early arrival
     - 121.2
     - 125.0
     - +3.8
     - -
     - 115.1
     - 119.0
     - +3.9
   * - func
     - FF
     - ring_out_strobe
     - clk_ring
     - late arrival
     - 136.3
     - 134.0
     - -2.3
     - ok
     - 143.1
     - 140.4
     - -2.6
   * - func
     - FF
     - ring_out_strobe
     - clk_ring
     - early arrival
     - 129.9
     - 133.7
     - +3.8
     - -
     - 123.4
     - 127.3
     - +3.9
   * - func
     - FF
     - bb_i[0]
     - clk_div4
     - late arrival
     - 256.2
     - 254.2
     - -2.0
     - ok
     - 269.0
     - 266.8
     - -2.2
   * - func
     - FF
     - bb_i[0]
     - clk_div4
     - early arrival
     - 241.6
     - 254.1
     - +12.5
     - -
     - 229.5
     - 241.4
     - +11.9
   * - func
     - FF
     - bb_i[15]
     - clk_div4
     - late arrival
     - 255.1
     - 252.8
     - -2.3
     - ok
     - 267.8
     - 265.3
     - -2.5
   * - func
     - FF
     - bb_i[15]
     - clk_div4
     - early arrival
     - 240.1
     - 252.6
     - +12.5
     - -
     - 228.1
     - 240.0
     - +11.9
   * - func
     - FF
     - bb_q[0]
     - clk_div4
     - late arrival
     - 257.3
     - 255.3
     - -2.0
     - ok
     - 270.2
     - 268.0
     - -2.2
   * - func
     - FF
     - bb_q[0]
     - clk_div4
     - early arrival
     - 242.2
     - 255.0
     - +12.8
     - -
     - 230.1
     - 242.4
     - +12.2
   * - func
     - FF
     - bb_valid
     - clk_div4
     - late arrival
     - 260.8
     - 258.8
     - -2.0
     - ok
     - 273.9
     - 271.7
     - -2.2
   * - func
     - FF
     - bb_valid
     - clk_div4
     - early arrival
     - 247.3
     - 258.8
     - +11.4
     - -
     - 235.0
     - 245.9
     - +10.9
   * - func
     - FF
     - bb_clk
     - bb_clk
     - clock late
     - 312.0
     - 309.9
     - -2.1
     - ok
     - 327.6
     - 325.3
     - -2.3
   * - func
     - FF
     - bb_clk
     - bb_clk
     - clock early
     - 297.9
     - 309.9
     - +12.0
     - -
     - 283.0
     - 294.5
     - +11.4
   * - shift
     - SS
     - mod_data[0]
     - clk_mod
     - setup slack
     - 5503.6
     - 5505.6
     - +2.1
     - ok
     - 5466.5
     - 5491.0
     - +24.5
   * - shift
     - SS
     - mod_data[0]
     - clk_mod
     - hold slack
     - 118.0
     - 117.1
     - -1.0
     - ok
     - 82.6
     - 103.6
     - +21.0
   * - shift
     - SS
     - scan_in[0]
     - clk_mod
     - setup slack
     - 5403.7
     - 5405.4
     - +1.6
     - ok
     - 5361.3
     - 5390.8
     - +29.5
   * - shift
     - SS
     - scan_in[0]
     - clk_mod
     - hold slack
     - 213.4
     - 213.1
     - -0.3
     - ok
     - 172.2
     - 199.6
     - +27.3
   * - shift
     - SS
     - scan_in[2]
     - clk_mod
     - setup slack
     - 5386.4
     - 5388.0
     - +1.7
     - ok
     - 5343.0
     - 5373.4
     - +30.4
   * - shift
     - SS
     - scan_in[2]
     - clk_mod
     - hold slack
     - 223.7
     - 223.4
     - -0.4
     - ok
     - 182.0
     - 209.9
     - +27.8
   * - shift
     - SS
     - scan_out[1]
     - clk_mod
     - late arrival
     - 462.3
     - 456.9
     - -5.4
     - ok
     - 485.4
     - 479.6
     - -5.8
   * - shift
     - SS
     - scan_out[1]
     - clk_mod
     - early arrival
     - 435.7
     - 455.1
     - +19.5
     - -
     - 413.9
     - 432.5
     - +18.6
   * - shift
     - SS
     - bb_clk
     - clk_mod
     - late arrival
     - 523.3
     - 518.6
     - -4.7
     - ok
     - 549.5
     - 544.4
     - -5.1
   * - shift
     - SS
     - bb_clk
     - clk_mod
     - early arrival
     - 492.1
     - 511.4
     - +19.2
     - -
     - 467.5
     - 485.9
     - +18.4
   * - shift
     - SS
     - bb_i[0]
     - clk_mod
     - late arrival
     - 435.3
     - 430.6
     - -4.7
     - ok
     - 457.0
     - 452.0
     - -5.1
   * - shift
     - SS
     - bb_i[0]
     - clk_mod
     - early arrival
     - 409.9
     - 429.5
     - +19.6
     - -
     - 389.4
     - 408.2
     - +18.7
   * - shift
     - SS
     - bb_valid
     - clk_mod
     - late arrival
     - 450.1
     - 445.4
     - -4.7
     - ok
     - 472.6
     - 467.6
     - -5.1
   * - shift
     - SS
     - bb_valid
     - clk_mod
     - early arrival
     - 422.6
     - 440.4
     - +17.9
     - -
     - 401.4
     - 418.5
     - +17.1
   * - shift
     - SS
     - ring_in_data[0]
     - clk_ring
     - setup slack
     - 5428.2
     - 5430.3
     - +2.1
     - ok
     - 5408.4
     - 5426.1
     - +17.7
   * - shift
     - SS
     - ring_in_data[0]
     - clk_ring
     - hold slack
     - 82.5
     - 82.2
     - -0.3
     - ok
     - 69.2
     - 78.4
     - +9.2
   * - shift
     - SS
     - ring_in_strobe
     - clk_ring
     - setup slack
     - 5313.1
     - 5312.4
     - -0.7
     - ok
     - 5287.3
     - 5308.3
     - +21.1
   * - shift
     - SS
     - ring_in_strobe
     - clk_ring
     - hold slack
     - 60.9
     - 63.5
     - +2.6
     - ok
     - 49.3
     - 59.7
     - +10.4
   * - shift
     - SS
     - scan_in[3]
     - clk_ring
     - setup slack
     - 5595.6
     - 5597.5
     - +1.8
     - ok
     - 5584.0
     - 5593.4
     - +9.3
   * - shift
     - SS
     - scan_in[3]
     - clk_ring
     - hold slack
     - 44.0
     - 44.8
     - +0.8
     - ok
     - 32.5
     - 41.0
     - +8.5
   * - shift
     - SS
     - ring_out_data[0]
     - clk_ring
     - late arrival
     - 236.5
     - 229.0
     - -7.5
     - ok
     - 248.3
     - 239.9
     - -8.4
   * - shift
     - SS
     - ring_out_data[0]
     - clk_ring
     - early arrival
     - 223.9
     - 227.5
     - +3.6
     - -
     - 212.7
     - 216.7
     - +4.0
   * - shift
     - SS
     - scan_out[3]
     - clk_ring
     - late arrival
     - 288.7
     - 280.7
     - -8.0
     - ok
     - 303.1
     - 294.2
     - -8.9
   * - shift
     - SS
     - scan_out[3]
     - clk_ring
     - early arrival
     - 269.6
     - 275.8
     - +6.2
     - -
     - 256.2
     - 262.6
     - +6.4
   * - shift
     - FF
     - mod_data[0]
     - clk_mod
     - setup slack
     - 5594.6
     - 5595.4
     - +0.9
     - ok
     - 5572.4
     - 5585.7
     - +13.3
   * - shift
     - FF
     - mod_data[0]
     - clk_mod
     - hold slack
     - 53.2
     - 52.8
     - -0.5
     - ok
     - 31.2
     - 43.8
     - +12.6
   * - shift
     - FF
     - scan_in[0]
     - clk_mod
     - setup slack
     - 5551.1
     - 5551.9
     - +0.8
     - ok
     - 5525.8
     - 5542.1
     - +16.3
   * - shift
     - FF
     - scan_in[0]
     - clk_mod
     - hold slack
     - 93.3
     - 93.0
     - -0.3
     - ok
     - 68.4
     - 84.0
     - +15.7
   * - shift
     - FF
     - scan_in[2]
     - clk_mod
     - setup slack
     - 5542.9
     - 5543.7
     - +0.8
     - ok
     - 5517.3
     - 5533.9
     - +16.7
   * - shift
     - FF
     - scan_in[2]
     - clk_mod
     - hold slack
     - 100.1
     - 99.8
     - -0.3
     - ok
     - 74.8
     - 90.9
     - +16.0
   * - shift
     - FF
     - scan_out[1]
     - clk_mod
     - late arrival
     - 271.1
     - 268.9
     - -2.2
     - ok
     - 284.6
     - 282.3
     - -2.4
   * - shift
     - FF
     - scan_out[1]
     - clk_mod
     - early arrival
     - 255.5
     - 268.6
     - +13.0
     - -
     - 242.8
     - 255.2
     - +12.5
   * - shift
     - FF
     - bb_clk
     - clk_mod
     - late arrival
     - 314.6
     - 312.5
     - -2.1
     - ok
     - 330.3
     - 328.0
     - -2.2
   * - shift
     - FF
     - bb_clk
     - clk_mod
     - early arrival
     - 297.9
     - 309.9
     - +12.0
     - -
     - 283.0
     - 294.5
     - +11.4
   * - shift
     - FF
     - bb_i[0]
     - clk_mod
     - late arrival
     - 256.2
     - 254.2
     - -2.0
     - ok
     - 269.0
     - 266.8
     - -2.2
   * - shift
     - FF
     - bb_i[0]
     - clk_mod
     - early arrival
     - 241.6
     - 254.1
     - +12.5
     - -
     - 229.5
     - 241.4
     - +11.9
   * - shift
     - FF
     - bb_valid
     - clk_mod
     - late arrival
     - 260.8
     - 258.8
     - -2.0
     - ok
     - 273.9
     - 271.7
     - -2.2
   * - shift
     - FF
     - bb_valid
     - clk_mod
     - early arrival
     - 247.3
     - 258.8
     - +11.4
     - -
     - 235.0
     - 245.9
     - +10.9
   * - shift
     - FF
     - ring_in_data[0]
     - clk_ring
     - setup slack
     - 5556.9
     - 5557.9
     - +1.0
     - ok
     - 5545.6
     - 5555.2
     - +9.6
   * - shift
     - FF
     - ring_in_data[0]
     - clk_ring
     - hold slack
     - 32.4
     - 31.8
     - -0.5
     - ok
     - 24.5
     - 29.4
     - +4.9
   * - shift
     - FF
     - ring_in_strobe
     - clk_ring
     - setup slack
     - 5478.1
     - 5478.7
     - +0.5
     - ok
     - 5462.7
     - 5476.1
     - +13.4
   * - shift
     - FF
     - ring_in_strobe
     - clk_ring
     - hold slack
     - 31.8
     - 31.9
     - +0.1
     - ok
     - 24.7
     - 29.5
     - +4.8
   * - shift
     - FF
     - scan_in[3]
     - clk_ring
     - setup slack
     - 5647.6
     - 5647.3
     - -0.2
     - ok
     - 5640.6
     - 5644.7
     - +4.1
   * - shift
     - FF
     - scan_in[3]
     - clk_ring
     - hold slack
     - 15.8
     - 16.5
     - +0.7
     - ok
     - 8.8
     - 14.0
     - +5.2
   * - shift
     - FF
     - ring_out_data[0]
     - clk_ring
     - late arrival
     - 127.3
     - 125.1
     - -2.3
     - ok
     - 133.7
     - 131.1
     - -2.7
   * - shift
     - FF
     - ring_out_data[0]
     - clk_ring
     - early arrival
     - 121.2
     - 125.0
     - +3.8
     - -
     - 115.1
     - 119.0
     - +3.9
   * - shift
     - FF
     - scan_out[3]
     - clk_ring
     - late arrival
     - 156.5
     - 154.1
     - -2.4
     - ok
     - 164.4
     - 161.6
     - -2.8
   * - shift
     - FF
     - scan_out[3]
     - clk_ring
     - early arrival
     - 148.4
     - 153.3
     - +4.9
     - -
     - 141.0
     - 145.9
     - +4.9
