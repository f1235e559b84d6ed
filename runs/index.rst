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
