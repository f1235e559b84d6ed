Runs
====

One line per run that decided something. Slack is at the SS corner unless
noted. Area is standard cells plus the eight SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - model_throughput
     - model
     - 
     - 
     - 
     - 
     - 
     - 
   * - synth_first
     - synthesis
     - -154.5
     - -38.3
     - 
     - 
     - 
     - 9,172
   * - place_first
     - placement
     - +31.0
     - 0
     - 
     - 0.099 (placer)
     - 
     - 10,675
   * - cts_first
     - clock tree
     - +32.7
     - 0
     - +10.0
     -
     -
     - 11,067
   * - route_first
     - detailed route
     - 
     - 
     - 
     - 0
     - 858
     - 11,048
   * - finish_first
     - sign-off timing
     - +37.4
     - 0
     - +7.4
     - 0
     - 0
     - 11,148
   * - cts_gates
     - finish
     - +25.4
     - 0
     - +9.6
     - 0
     - 0
     - 11,177
   * - drc_m6
     - sign-off drc, grid, ir
     - 
     - 
     - 
     - 
     - 0
     - 
