Run r11, worst paths at sign-off
================================

Excerpts of the sign-off's own reports on run r11's final database
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` of ``signoff run`` 1.6d at
aa5950c), clock pins and totals only. Every other mode and corner met.

Setup, ``func``, slow corner (``mbist`` the same path)::

    Startpoint: u_core.u_fit_engine.u_field.at[24]$_DFF_PN0_
    Endpoint: u_core.u_fit_engine.u_field.g_unit[2].hold_b[10]$_DFF_PN0_
    Path Group: core_clk
    Path Type: max
                        0.0810    0.0003    3.5723 ^ u_core.u_fit_engine.u_field.at[24]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
                                           10.1246   data arrival time
                        0.0812    0.0033   10.3251 ^ u_core.u_fit_engine.u_field.g_unit[2].hold_b[10]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2000   10.1251   clock uncertainty
                                  0.2305   10.3556   clock reconvergence pessimism
                                 -0.3122   10.0435   library setup time
                                           -0.0812   slack (VIOLATED)

The launch clock arrives at 3.572 ns and the capture clock at 3.183 ns
(10.325 ns less the period). Less the 0.231 ns of common path that the
timer credits back, 0.16 ns of the path is clock skew between two
field-model groups (12 endpoints, -0.412 ns in all).

Hold, ``shift``, fast corner::

    Startpoint: u_core.u_spi_slave.reg_wdata[3]$_DFF_PN0_
    Endpoint: u_core.u_regfile.mem_wdata_lo[3]$_DFF_PN0_
    Path Group: scan_clk
    Path Type: min
                        0.0227    0.0010    1.1783 ^ u_core.u_spi_slave.reg_wdata[3]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                            1.4058   data arrival time
                        0.0187    0.0018    1.5413 ^ u_core.u_regfile.mem_wdata_lo[3]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    1.5913   clock uncertainty
                                 -0.0718    1.5195   clock reconvergence pessimism
                                 -0.1006    1.4189   library hold time
                                           -0.0131   slack (VIOLATED)

In shift the SPI domain's flop (through the SPI clock mux's test leg)
is clocked 0.36 ns before the core flop that takes its data (0.29 ns after
the common path's credit), and the path has 0.23 ns of logic and wire.

The layout pictures of r11's final database are ``r11_routed.png`` and
``r11_southwest.png`` (``flow/routed_image.tcl``).
