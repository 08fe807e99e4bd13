Runs
====

Each row is a run that reached the stated stage. Slack is the worst of the
functional mode at the slow corner (setup) and the fast corner (hold), as the
sign-off command measured it after routing and the placer's estimate before,
at 8.70 ns up to release 1.2 and at 8.00 ns from the rows named 8.00 ns on,
except the release 2.1 rows named 8.70 ns and the derivative's rows
(``_hd``), which are at 8.70 ns. The balance trial's row gives flat
timing's slack. Overflow counts global-route edges over the adjusted
capacity; none was over the real capacity. Area is standard-cell area. Records of the runs that decided
something follow the table.

============================ ============ ======== ====== ======== ========== ===== ============ ======================
Run                          Stage        WNS (ns) TNS    Hold     Overflow   DRC   Area (um2)   Record
============================ ============ ======== ====== ======== ========== ===== ============ ======================
tile_sorter, window 64       placement    +0.865   0      n/a      n/a        n/a   288,459      first_synthesis
ers_top, first               placement    +0.578   0      n/a      n/a        n/a   n/a          first_synthesis
tile_sorter, window 96       placement    +0.808   0      n/a      28 edges   n/a   316,952      first_placement
ers_top, window 96           placement    +0.458   0      n/a      4 edges    n/a   n/a          first_placement
tile_sorter                  routed, GDS  +1.097   0      +0.053   2 edges    0     498,497      first_route
ers_top                      routed, GDS  +0.233   0      +0.080   138 edges  0     308,248      first_route
tile_sorter                  sign-off     +1.167   0      +0.076   n/a        0     500,595      tile_signoff_1
tile_sorter, frozen RTL      signed off   +1.167   0      +0.076   n/a        0     500,595      tile_signoff_2
ers_top, run 6               signed off   +0.050   0      +0.097   n/a        0     308,100      top_signoff
tile_sorter, trial e5        signed off   +1.131   0      +0.037   n/a        0     500,791      flat_closure
ers_top, trial e5            signed off   +0.247   0      +0.091   n/a        0     309,034      flat_closure
tile_sorter, ECO             signed off   +1.131   0      +0.123   n/a        0     502,848      flat_closure
ers_top, ECO                 signed off   +0.027   0      +0.103   n/a        0     310,576      flat_closure
tile_sorter, closure         signed off   +0.894   0      +0.101   n/a        0     485,717      outline_closure
ers_top, closure             signed off   +0.652   0      +0.124   n/a        0     302,861      outline_closure
tile_sorter, trial H         routed, GDS  +0.760   0      +0.106   n/a        0     474,074      area_recovery
ers_top, trial I             routed, GDS  +0.538   0      +0.115   n/a        0     282,491      area_recovery
tile_sorter, release 1.1     signed off   +0.876   0      +0.103   n/a        0     474,074      release_1_1
ers_top, release 1.1         signed off   +0.697   0      +0.111   n/a        0     280,214      release_1_1
tile_sorter, spare-cell base signed off   +0.824   0      +0.084   n/a        0     485,559      spare_cells_eco
ers_top, spare-cell base     signed off   +0.651   0      +0.112   n/a        0     291,197      spare_cells_eco
ers_top, ECO'd, diodes       frozen FAIL  n/a      n/a    n/a      n/a        n/a   291,197      spare_cells_eco
ers_top, ECO'd               signed off   +0.653   0      +0.112   n/a        0     291,197      spare_cells_eco
tile_sorter, 1.2 at 8.00 ns  timing       +0.124   0      +0.084   n/a        n/a   485,559      speed_grade
ers_top, 1.2 at 8.00 ns      timing FAIL  -0.049   -0.049 +0.112   n/a        n/a   291,197      speed_grade
tile_sorter, 8.00 ns first   sign-off     +0.474   0      +0.098   n/a        0     487,410      speed_grade
ers_top, report budget 6.2   timing       +0.553   0      +0.121   n/a        n/a   n/a          speed_grade
tile_sorter, outline grown   sign-off     +0.617   0      +0.086   n/a        0     488,720      speed_grade
ers_top, balance trial       flat FAIL    +0.179   0      +0.059   n/a        n/a   n/a          speed_grade
tile_sorter, release 2.0     signed off   +0.621   0      +0.097   n/a        0     488,990      speed_grade
ers_top, release 2.0         signed off   +0.553   0      +0.111   n/a        0     295,843      speed_grade
tile_sorter, 4 threads       layout group n/a      n/a    n/a      n/a        0     488,992      reproducible_handoff
tile_sorter, 12 threads      layout group n/a      n/a    n/a      n/a        0     488,992      reproducible_handoff
tile_sorter, zero stamps     signed off   +0.621   0      +0.097   n/a        0     488,992      reproducible_handoff
ers_top, restreamed GDS      signed off   +0.553   0      +0.111   n/a        0     295,843      reproducible_handoff
tile_sorter, 8.70 ns         signed off   +1.321   0      +0.097   n/a        0     488,992      reproducible_handoff
ers_top, 8.70 ns             timing       +0.838   0      +0.111   n/a        n/a   295,843      reproducible_handoff
tile_sorter_hd, first        placement    +0.130   0      n/a      n/a        n/a   587,671      hd_first_pass
                                                                                                  hd_closure
                                                                                                  release_3_0
ers_top_hd, first            placement    +1.005   0      n/a      n/a        n/a   n/a          hd_first_pass
                                                                                                  hd_closure
                                                                                                  release_3_0
tile_sorter_hd, no cases     sign-off     +0.655   0      +0.107   9 edges    0     622,125      hd_first_pass
                                                                                                  hd_closure
                                                                                                  release_3_0
tile_sorter_hd, first        signed off   +0.655   0      +0.107   9 edges    0     622,125      hd_first_pass
                                                                                                  hd_closure
                                                                                                  release_3_0
ers_top_hd, first            signed off   +0.578   0      +0.110   13 edges   0     295,644      hd_first_pass
                                                                                                  hd_closure
                                                                                                  release_3_0
tile_sorter_hd, anchors      record FAIL  +0.692   0      +0.101   11 edges   0     619,081      hd_closure
                                                                                                  release_3_0
tile_sorter_hd, closure      signed off   +0.692   0      +0.101   11 edges   0     619,081      hd_closure
                                                                                                  release_3_0
ers_top_hd, closure          signed off   +0.687   0      +0.112   4 edges    0     296,027      hd_closure
                                                                                                  release_3_0
tile_sorter_hd, release 3.0  signed off   +0.692   0      +0.101   11 edges   0     619,081      release_3_0
ers_top_hd, release 3.0      signed off   +0.687   0      +0.112   4 edges    0     296,027      release_3_0
ers_top, side buffers fixed  place FAIL   n/a      n/a    n/a      n/a        n/a   n/a          base_power_recovery
tile_sorter, anchors         signed off   +0.549   0      +0.101   27 edges   0     486,317      base_power_recovery
ers_top, anchors             signed off   +0.587   0      +0.108   18 edges   0     292,530      base_power_recovery
tile_sorter, 8.70 ns         signed off   +1.249   0      +0.101   27 edges   0     486,317      base_power_recovery
ers_top, 8.70 ns             timing       +1.287   0      +0.108   18 edges   n/a   292,530      base_power_recovery
tile_sorter, release 2.2     signed off   +0.549   0      +0.101   27 edges   0     486,317      release_2_2
ers_top, release 2.2         signed off   +0.587   0      +0.108   18 edges   0     292,530      release_2_2
ers_top_eco, probing bench   bench FAIL   n/a      n/a    n/a      n/a        0     292,530      event_flags_eco
ers_top_eco, event flags     signed off   +0.582   0      +0.108   n/a        0     292,530      event_flags_eco
ers_top_eco, 8.70 ns         timing       +1.282   0      +0.108   n/a        n/a   292,530      event_flags_eco
ers_top_eco, release 2.3     signed off   +0.582   0      +0.108   n/a        0     292,530      release_2_3
tile_sorter, mended, trial 2 routed, GDS  +0.258   0      +0.089   n/a        0     n/a          port_defects
   release_2_4
tile_sorter, trial 3         routed, GDS  +0.353   0      +0.093   n/a        0     n/a          port_defects
   release_2_4
tile_sorter, trial 4         routed, GDS  +0.258   0      +0.101   n/a        0     n/a          port_defects
   release_2_4
tile_sorter, trial 5         routed, GDS  +0.373   0      +0.104   n/a        0     n/a          port_defects
   release_2_4
tile_sorter, 2.4 first start record FAIL  +0.483   0      +0.099   n/a        0     501,760      release_2_4
tile_sorter, release 2.4     signed off   +0.483   0      +0.099   n/a        0     501,760      release_2_4
ers_top, release 2.4         signed off   +0.553   0      +0.124   n/a        0     309,181      release_2_4
tile_sorter_hd, release 3.1  signed off   +0.685   0      +0.088   n/a        0     634,164      release_2_4
ers_top_hd, release 3.1      signed off   +0.568   0      +0.128   n/a        0     314,102      release_2_4
tile_sorter, 2.5 first       release FAIL +0.455   0      +0.082   n/a        0     501,980      release_2_5
                                                                                                  frame_tail
tile_sorter, release 2.5     signed off   +0.455   0      +0.082   n/a        0     501,980      release_2_5
ers_top, release 2.5         signed off   +0.491   0      +0.114   n/a        0     305,700      release_2_5
tile_sorter_hd, release 3.2  signed off   +0.654   0      +0.099   n/a        0     632,910      release_2_5
ers_top_hd, release 3.2      signed off   +0.491   0      +0.106   n/a        0     315,110      release_2_5
tile_sorter, two sets        placement    -1.29    -7.58  n/a      n/a        n/a   n/a          tail_table
tile_sorter, tail table      placement    -0.12    -0.26  n/a      n/a        n/a   n/a          tail_table
tile_sorter, release 2.6     signed off   +0.451   0      +0.103   n/a        0     663,087      release_2_6
ers_top, release 2.6         signed off   +0.532   0      +0.101   n/a        0     305,708      release_2_6
tile_sorter_hd, release 3.3  signed off   +0.663   0      +0.091   n/a        0     792,554      release_2_6
ers_top_hd, 3.3 first        antenna FAIL +0.545   0      +0.109   n/a        0     315,141      release_2_6
ers_top_hd, release 3.3      signed off   +0.515   0      +0.109   n/a        0     315,707      release_2_6
tile_sorter, release 2.7     signed off   +0.418   0      +0.091   n/a        0     669,111      pin_diodes
   empty_row_runs
ers_top, release 2.7         signed off   +0.582   0      +0.105   n/a        0     311,101      pin_diodes
   empty_row_runs
tile_sorter_hd, release 3.4  signed off   +0.679   0      +0.095   n/a        0     796,932      pin_diodes
   empty_row_runs
ers_top_hd, release 3.4      signed off   +0.634   0      +0.108   n/a        0     318,835      pin_diodes
   empty_row_runs
tile_sorter, runs first      global route n/a      n/a    n/a      750 nets   n/a   n/a          empty_row_runs
ers_top_hd, runs first       routed, GDS  -1.237   -135.6 +0.110   n/a        n/a   n/a          empty_row_runs
tile_sorter, runs 51%        routed, GDS  -0.303   -33.9  +0.101   n/a        n/a   n/a          empty_row_runs
ers_top_hd, runs 51%         routed, GDS  -0.422   -26.2  +0.112   n/a        n/a   n/a          empty_row_runs
tile_sorter, runs 55%        routed, GDS  -0.545   -6.4   +0.104   n/a        n/a   n/a          empty_row_runs
tile_sorter, pending slots   global route n/a      n/a    n/a      795 nets   n/a   n/a          empty_row_runs
ers_top, before the hold     signed off   +0.396   0      +0.107   n/a        0     401,590      empty_row_runs
tile_sorter, release 2.8     signed off   +0.403   0      +0.100   n/a        0     708,866      empty_row_runs
ers_top, release 2.8         signed off   +0.501   0      +0.108   n/a        0     403,749      empty_row_runs
tile_sorter_hd, release 3.5  signed off   +0.434   0      +0.101   n/a        0     859,247      empty_row_runs
ers_top_hd, release 3.5      signed off   +0.454   0      +0.116   n/a        0     402,570      empty_row_runs
============================ ============ ======== ====== ======== ========== ===== ============ ======================

Records
-------

.. toctree::

   first_synthesis
   first_placement
   first_route
   bench_under_signoff
   tile_signoff_1
   tile_signoff_2
   top_signoff
   flat_checks
   flat_closure
   cell_growth
   outline_closure
   release_1_0
   partition_edge_antennas
   area_recovery
   release_1_1
   spare_cells_eco
   release_1_2
   speed_grade
   release_2_0
   reproducible_handoff
   release_2_1
   hd_first_pass
   hd_closure
   release_3_0
   base_power_recovery
   release_2_2
   event_flags_eco
   release_2_3
   clock_offsets
   port_defects
   release_2_4
   frame_tail
   release_2_5
   tail_table
   release_2_6
   pin_diodes
   empty_row_runs
