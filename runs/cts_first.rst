First clock trees: SRAM clock pins
==================================

``make cts`` was run on the placed design with LVT buffers (BUFx24 root,
BUFx8 to BUFx16f), M5 wire values and a skew bound of 40 ps. The builder
itself reported 253 to 269 ps of latency and 16 ps of skew over 14,212
sinks. Each run takes under half a minute, so the SRAM hook-up and the leaf
clusters were tried in turn. Arrivals below are late arrivals at SS on the
placement estimate unless noted.

Hook-up of the SRAM clocks
--------------------------

The SRAMs' rclk and wclk are taken off the clock before the tree. In the first
run each pair was tied straight to the nearest ungated leaf net whose driver
arrived at the flops' mean. The pins then came 30 to 90 ps after the flops,
since the leaf buffers had to drive an extra 15 to 30 um of wire. Hold at the
SRAM inputs needs 50 ps, and repair added 3,025 hold buffers.

Each SRAM now gets a BUFx12 in front of its two pins. A first estimate of the
buffer's delay left the pins 30 to 40 ps late, so the input net is chosen
again from the pins' measured arrival, up to four times.

.. list-table::
   :header-rows: 1

   * - Hook-up
     - Flops (ps)
     - SRAM pins (ps)
     - Hold buffers
   * - leaf net
     - 266 to 285
     - 311 to 368
     - 3,025
   * - own buffer, one estimate
     - 266 to 286
     - 305 to 319
     - 2,888
   * - own buffer, corrected, 20 ps advance
     - 258 to 285
     - 241 to 263
     - 2,628
   * - own buffer, corrected, 10 ps advance (later netlist)
     - 261 to 283
     - 245 to 277
     - 2,451

After routing and extraction the 20 ps advance gave SRAM pins 219 to 251 ps
against a flop mean of 256 ps, which is 37 ps ahead and over the 36 ps
allowed. The default is therefore 10 ps, which gave 239 to 257 ps against a
mean of 256 ps on the extracted design.

Leaf clusters
-------------

.. list-table::
   :header-rows: 1

   * - Cluster size, diameter
     - Flops (ps)
     - Clock gate pins (ps)
   * - 30, 50 um
     - 258 to 284
     - 167 to 247
   * - 48, 60 um
     - 262 to 295
     - 176 to 254
   * - 64, 80 um
     - 244 to 282
     - 171 to 239

We kept 30 and 50 um. The clock gates' own pins lie 40 to 110 ps ahead of the
latest flop in every variant, because the gate and the buffers below it come
between them and their flops. Counted with the gates, the spread is 110 to
135 ps. That is open against the 80 ps budget, if the budget means the gates'
clock pins rather than the flops behind them.
