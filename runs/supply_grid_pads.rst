Core grid tied to no supply pad
===============================

Preparing the sign-off power and IR drop on the repaired placement of the flow
at 7967855, we found that the core grid reached none of the 18 core supply
pads. ``connect_by_abutment`` in the pad stage gives each abutted rail of the
pad ring a new net unless a pin on it is already connected, and nothing was
connected then. All 64 pads and the I/O fill therefore sat on four nets of
their own, and ``global_connect`` in the grid stage does not move a pin that
already has a net::

    ('sg13g2_IOPadVdd', 'vdd', 'IO_CORNER_NORTH_WEST_INST.vdd_RING') 9
    ('sg13g2_IOPadVss', 'vss', 'IO_CORNER_NORTH_WEST_INST.vss_RING') 9
    VDD extent 336.38 336.38 2385.22 2385.22 far outside core: {}

With the rails joined to VDD and VSS, pdngen's ``-connect_to_pads`` still tied
the rings only to pads of the east and west sides, with 30 straps for VDD and
92 for VSS (I/O fill included). None of the VDD straps ended on a VDD pad,
and the seven VDD and seven VSS pads of the north and south sides had no
strap at all.

The pad stage now joins the pad pins to VDD, VSS, IOVDD and IOVSS before
``connect_by_abutment``, and the grid stage draws one 10 um strap from each
core supply pad to its ring in place of ``-connect_to_pads`` (f2af638). The
floorplan check now fails when a pin of the pad ring's rails is off its net or
a core supply pad has no strap on its pin. On the old clock-tree database it
reports both::

    FAIL 344 pad ring pins that belong on VDD are on IO_CORNER_NORTH_WEST_INST.vdd_RING (first IO_FILL_IO_WEST_16_47)
    FAIL supply pad u_pad_n_vdd_0 has no VDD strap on its pin The
floorplan check passes on the repaired placement with the new grid (ring nets
reconnected and the grid rebuilt on a copy)::

    FLOORPLAN CHECK PASSED

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Core supply pads on VDD or VSS
     - 0 of 18
     - 18 of 18
   * - Core supply pads with a strap to their ring
     - 0 of 18
     - 18 of 18
   * - Other pads and fill tied to the rings
     - none (122 straps once the rails were joined)
     - none

The first straps sat at the pads' middles. A spacing scan of the rebuilt grid
against the other net's shapes on TopMetal1 and TopMetal2 found four VSS straps
too close to VDD core straps, which run out to the outer ring, and one of them
(``u_pad_s_vss_1``) overlapped a VDD strap, which is a short. Each strap now
moves along its pad in 0.5 um steps until it clears the other net, and the same
scan then finds nothing::

    VSS ('TopMetal1', 1545000, 300000, 1555000, 358380) too close to VDD ('TopMetal1', 1547180, 336380, 1549380, 2385220)
    pad strap conflicts: 4      (first straps)
    pad strap conflicts: 0      (moved straps)

Sign-off's power and IR drop could not be tried on the placement. With the
sources at the pad ends of the straps (``flow/supply_sources.py``) and the
workload window from the bench's new figures, both stop after the gate-level
workload has run, 22 minutes in::

    ERROR power        0 of 1 items passed, 1341 s
            error run: extraction found no routed net

The gate-level run did find the window, from 3,243,541 ns to 3,643,484 ns.
Vectorless power from OpenSTA on the placement was no substitute either. With
the functional constraints it gives infinite internal power for the scan flops
and 44 W (after the clock tree) to 89 W (placement) for one SRAM. With only
the three clocks declared and propagated, 10% activity on the inputs and
placement parasitics, it gives finite figures on the clock-tree database::

    Sequential           1.4355e-01 8.1890e-03 9.6945e-06 1.5174e-01  32.4%
    Combinational        9.0389e-02 1.4656e-01 1.1309e-05 2.3696e-01  50.6%
    Clock                3.8335e-02 1.8343e-02 5.9424e-06 5.6684e-02  12.1%
    Macro                1.0727e-02 0.0000e+00 9.9008e-07 1.0728e-02   2.3%
    Pad                  7.4781e-03 4.7101e-03 2.9459e-08 1.2188e-02   2.6%
    Total                2.9048e-01 1.7780e-01 2.7965e-05 4.6831e-01 100.0%

That is 456 mW in the core. Vectorless activity is no measure of the workload,
but the figure is above the 330 mW that the grid holds within 2.5% by the
estimate below, so the routed run's power matters.

The supply counts in "Olivinex-PE plan", section "Supply pads", are therefore
an estimate from the grid of the clock-tree database of the same flow, rebuilt
with the new straps. ``runs/supply_grid_estimate.py`` solves the TopMetal1 and
TopMetal2 mesh with its rings, pad straps and TopVia2 joints under an even load
of 100 mA, with the pads as sources::

    openroad -python runs/supply_grid_estimate.py 8_cts_padgrid.odb signoff/olivinex_pe.toml 100

    VDD, 9 pads (every pad), 100.0 mA over 660 nodes:
      worst drop 10.54 mV
      pad currents (mA): 9.2 11.6 13.1 10.4 9.9 10.9 10.9 8.8 15.0
      TopMetal1 worst 0.869 mA/um, limit 15.0
      TopMetal2 worst 1.501 mA/um, limit 16.0
      TopVia2 at strap crossings worst 0.433 mA a cut, limit 10.0
    VSS, 9 pads (every pad), 100.0 mA over 704 nodes:
      worst drop 10.30 mV
      pad currents (mA): 8.9 12.4 9.6 9.2 12.0 11.8 12.3 15.0 8.8

The same solve with the rings fed at 164 points all around them gives 5.43 mV
on VDD and 5.03 mV on VSS, the drop of the mesh alone.

Not checked here: the new straps against the DRC deck and in the router's
check, which need the routed database. The routed sign-off run must still give
the measured power, drop and current tables, and ``make current-density`` has
only read its sample tables so far, whose column names are our assumption of
the sign-off format.

Sign-off's grid check on the rebuilt clock-tree database first failed on the
pad ring's nets, which have pad pins and no wires::

    FAIL  grid         9 of 11 items passed, 176 s
            fail fed/IOVSS: has no block pin (define_pdn_grid -pins) and no power.sources
            fail fed/IOVDD: has no block pin (define_pdn_grid -pins) and no power.sources

With IOVDD and IOVSS fed where the bond pad joins each of their pads it
passes (``PASS grid 11 of 11 items passed``). It passes as well on the global
placement that the flow then built with the moved straps of db11b8d, where the
floorplan check passes, the sources match the grid and the spacing scan finds
no conflict. Whether the IR check accepts a
feed point on a pad pin rather than on a wire is not known until the routed
run.
