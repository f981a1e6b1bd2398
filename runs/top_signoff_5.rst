Top sign-off 5: slack and electrical of route 10
===============================================

The sign-off command's slack and electrical checks were run on route 10 (the top rebuilt at ef82595, with the bank's
route 4 and its abstract opened at the north pins), from a fresh checkout of 1204454, at 4 threads, in 9.5 minutes
(``runs/excerpts/top_signoff_5.txt``). The other checks were not run on this layout: routing, DRC, LVS, levels, the
function checks and the rest of a whole run are still to come.

=======================  ===============================  =======================================
Figure                   route 5 (top_signoff_4)          route 10 (top_signoff_5)
=======================  ===============================  =======================================
Setup at SS, func        -5.0 ps, 1 of 13,670 endpoints   +3.4 ps (bank 7 ``seq_fill_ready`` to
                                                          ``fill_valid[1]``)
Setup at TT and FF       +147.2 and +216.9 ps             +144.0 and +215.9 ps
Hold at FF               +5.0 ps (flat +10.0)             +12.4 ps (``rf_spill_data[1829]`` into
                                                          bank 3)
Slew over 110 ps         4 pins at SS, worst 135.4 ps     4 clock pins at SS, worst 115.3 ps
                         (data), and 112.7 ps at TT       (``clkbuf_leaf_3_clk/A``), none at TT
                                                          (108.0 ps) or FF (105.5 ps)
Router faults            176                              0
=======================  ===============================  =======================================

The slack check failed only on its stale pending row, which is removed. The data slews are within the limit, so the
four misses are the inputs of clock buffers on the single-width trunks to the far banks. Widening those trunks after
routing cost 21 ps of setup (top_eco_a0_1).
