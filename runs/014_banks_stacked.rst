Tracker banks stacked at the edges
==================================

Run: ``make flow-place`` and ``make backend-cts`` at 8 threads with the
floorplan of commit 5fe7a27, the five-iteration global route of run 013 in a
session of its own, and then the global route stage. RTL as in run 012.

Run 013 found the global-route overflow where the open stretch of the
read-return buffer column (y = 99.7 to 229 um) meets the tag array of bank 1.
The banks were spread evenly over the height, so banks 1 and 2 stood right in
front of that stretch. The floorplan now stacks the banks in two groups at
the north and south edges, like the buffer pairs, so that every macro column
is open between y = 111.2 and 213.6 um. Banks 0 and 1 (4 and 5) occupy
213.6 to 324.8 um, banks 2 and 3 (6 and 7) 0 to 111.2 um.

::

   global_place.log   Design area 33247 um^2 44% utilization.
   global_place.log   worst slack max -633.2        (run 012: -761)
   place.log          worst slack max -16.2         (one endpoint)
   cts.log            cts: port registers kept at the best round, worst port net 19.7 ps
   cts.log            final | ... |   -4.244 | ... | 1 | tracker.member_queue\[3...   (setup repair)
   cts.log            [INFO RSZ-0032] Inserted 6594 hold buffers.
   cts.log            worst slack max -45.3   tns max -165.0   (after hold repair)

   M2             1552783        556657           35.85%             0 /  0 /  0
   M3             2095520       1038269           49.55%             0 /  1 /  1
   M4             1604050        564333           35.18%             1 /  0 / 13
   M5             1699252        659209           38.79%             0 /  0 /  0
   M6             1155879        277141           23.98%             0 /  0 /  0
   M7             1107048        253620           22.91%             0 /  0 /  0
   Total          9214532       3349229           36.35%             1 /  1 / 14
   [INFO GRT-0018] Total wirelength: 2203376 um
   worst slack max -128.8   worst slack min -67.6   (global-route parasitics, before repair)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 012 and 013
     - Run 014
   * - Setup WNS at placement (ps)
     - -14.5
     - -16.2
   * - Setup WNS after the tree, before and after hold repair (ps)
     - -11.7, -89.5
     - -4.2, -45.3
   * - Hold cells
     - 7,958
     - 6,594
   * - Mean register clock arrival at SS (ps)
     - 530
     - 465
   * - Global route overflow, five extra iterations
     - 956
     - 14
   * - Wire length (m)
     - 2.26
     - 2.20
   * - Macro offset at FF (ps)
     - 41.4 to 72.2
     - 33.9 to 55.9

The clock tree check fails on this database: the payload array of bank 4 is
33.9 ps ahead of its registers at FF, under the 35 ps of DR12. The branch step
aims at 42 ps and accepts 35 to 55 ps for each macro pair, and the repairs
after it moved that pair's earliest register by about 1 ps. The next clock
tree run should keep the lower end of the window a few picoseconds above
35 ps.

The global route stage itself (``flow/global_route.tcl`` at 8 threads, run
by hand with the settings of ``make backend-global-route``, 2,592 s) then
routed with its 50 iterations and repaired on global-route parasitics::

   Total          9214532       3331969           36.16%             0 /  0 /  0
   worst slack max -126.5   worst slack min -68.6   (before repair)
   [INFO RSZ-0038] Inserted 669 buffers in 291 nets.      (slew)
   final | ... |  -43.696 | ... | 11 | tracker.bank_slice\[4\].tracker_b...   (setup)
   [INFO RSZ-0032] Inserted 971 hold buffers.
   worst slack max -46.6   worst slack min -2.1   tns max -285.1
   Total          9214532       3331969           36.16%             0 /  0 /  0   (incremental)

The worst setup paths end at bank 4's tag read address (``raddr_in[5]``
-46.6 ps), the T0 cycle across the tracker channel, and at
``member0.read_ready_reg`` (-23.9 ps) behind the member ready pin. The worst
hold path is ``member3.response_id[7]_reg/D`` at -1.5 ps. The antenna check
reports nothing, as ASAP7 has no antenna rules.

Not run: detailed routing from this global route, fill, GDS, SPEF and the
sign-off run. The session ended before a detailed route of this size could
finish.
