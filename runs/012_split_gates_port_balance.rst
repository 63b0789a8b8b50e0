Split output gates and port registers at the mean
=================================================

Run: ``make flow-place`` and ``make backend-cts`` at 8 threads, the RTL of
commit 942086b (the member output register split over sixteen clock gates)
and the flow of commit 20d9fd5, core 232 um by 324.8 um.

Placement::

   synth_stat.txt     111599 cells, Chip area 14206.883220
   place.log          worst slack max -388.0     (after repair_design)
   place.log          worst slack max -14.5      (after repair_timing)
   place.log          tns max -14.5
   place.log          Design area 34751 um^2 46% utilization.

Clock tree (1,881 s). The first two attempts stopped in the stage's own
script: the shift SDC moved ``scan_in[0]`` to core_clk after the functional
SDC had put it on fabric_clk, which OpenSTA refuses for a referenced input
delay, and a macro branch was tapped from another branch's net, which made a
loop with no arrival. A third attempt finished, but its timing paths showed
registers of ``member3.response_skid[0]`` clocked through a leaf buffer of
``member2.response_skid[1]`` with no clock gate in between. The port register
step had moved leaf buffers from below their gates onto the ungated tree, so
those registers would have loaded in every cycle. That database was thrown
away before routing. The step now moves the gate itself, with all its
registers, and never a buffer below a gate.

With that fix the port register step converged in three rounds::

   cts: port round 0, mean 524.0 ps, worst port net 61.8 ps, 38 of 188 over 40 ps, 91 drivers moved
   cts: port round 1, mean 528.8 ps, worst port net 24.5 ps, 0 of 188 over 40 ps, 9 drivers moved
   cts: port round 3, mean 529.6 ps, worst port net 20.2 ps, 0 of 188 over 40 ps, 0 drivers moved

Setup repair after the tree::

   0*    | -158.559 | ... | 1486 | read_buffer0.beat0_ram.ram/wd_in[...]
   final |  -11.743 | ... |    4 | member3.out_slice\[4\].gate.icg/ENA

Hold repair at FF then inserted 7,958 cells (+2.3% area) and left setup at
-89.5 ps (TNS -0.62 ns). The worst endpoints are response registers behind
the member data pins, where hold cells went on the input paths::

   member1.response_data[13]_reg/D   -89.5
   member0.response_data[451]_reg/D  -58.3
   mem2_rsp_ready (output)           -54.4

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011
     - Run 012
   * - Setup WNS at SS after setup repair (ps)
     - -76
     - -11.7 (four endpoints)
   * - Setup WNS at SS after hold repair (ps)
     - -222 (fresh session)
     - -89.5
   * - Ready pin to member output gate enable (ps)
     - -221.7
     - -11.7 worst of the sixteen gates, before hold repair
   * - Hold cells
     - 7,701
     - 7,958
   * - Macro offset at FF (ps)
     - 27 to 102
     - 41.4 to 72.2
   * - Worst port register driver from the mean at SS (ps)
     - 95
     - 20.2

Not checked in this run: the port skew on the routed, extracted layout, which
only the sign-off run measures, and the hold cells' placement on the input
paths, which the global route stage's repair sees next.
