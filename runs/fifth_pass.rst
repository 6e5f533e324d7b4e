Fifth pass
==========

Run ``fifth_pass`` is the whole flow from synthesis on the netlist whose
adders keep their prefix trees (run record "Carry trees in synthesis"). Its
synthesis ran on 0f6ca39 and every later stage on the scripts of 4d664eb,
with eight threads.

Global placement stopped twice at its second timing-driven reweight, at 19%
overflow, with an assertion inside the required-time search of its resizer
pass::

    Assertion '__n < this->size()' failed.
    sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)
    rsz::Rebuffer::fullyRebuffer(sta::Pin*)
    gpl::TimingBase::executeTimingDriven(bool)

The stage now asks for one reweight only, at 64% overflow, where the first
one had passed (4d664eb).

Results
-------

Setup is at the slow corner with maximum RC, hold at the fast corner with
minimum RC, as each stage reads them.

.. list-table::
   :header-rows: 1

   * - Stage
     - fourth_pass (ripple adders)
     - fifth_pass (prefix adders)
   * - Repair after placement, setup (ns)
     - -0.01 (third_pass's placement)
     - +0.10
   * - Clock tree, after repair, setup and hold (ns)
     - -0.38 and -0.80 (third_pass's tree)
     - +0.01 and +0.05
   * - Global routing, before repair (ns)
     - -1.14 (TNS -398)
     - -1.00 (TNS -213)
   * - Global routing, after repair and rerouting (ns)
     - -0.60 (TNS -81.9, 513 endpoints)
     - -0.21 (TNS -6.3, 116 endpoints)
   * - Hold at global routing (ns)
     - -0.08
     - -0.02
   * - Overflow
     - 0
     - 0
   * - Design area (um^2, OpenROAD's utilization)
     - 2,318,038 (58%)
     - 2,344,890 (59%)

At global routing the misses left are 97 held values (-0.21 ns), the
window gather's distance registers (-0.10 ns) and a few single registers
within 0.05 ns. The BIST data inputs and ``committed`` no longer miss.

Repair on the stale routes read -0.156 ns before the rebuffer chains were
taken out (147 cells) and -0.565 ns after, with sizing alone. Routed again, the
same placement reads -0.21 ns, so the estimate on stale routes misleads in
both directions.

Setup at global routing is within the 0.36 ns that we allow before detailed
routing, with no overflow, so this database is routed. Not yet checked:
everything after global routing.

Routing and sign-off
--------------------

Detailed routing ran its 17 iterations and ended with 2 Metal2 shorts, which
the antenna rounds' routing then works on. The database as first routed
(``9_route_first.odb``) was judged by ``signoff run --only
slack,electrical,clocks`` while those rounds ran, without the ECO stage.

.. list-table::
   :header-rows: 1

   * - Item
     - fourth_pass (first routed)
     - fifth_pass (first routed)
   * - Setup, func and mbist, slow (ns)
     - -0.216 (27 endpoints, held values)
     - -0.337 (23 endpoints, operand select)
   * - Hold, func and mbist (ns)
     - met
     - -0.048 (4 endpoints, ``u_fb1`` data inputs at the fast corner)
   * - Hold, shift, slow (ns)
     - -0.23 (27 endpoints)
     - -0.25 (12 endpoints, SPI write toggle into its synchronizer)
   * - ``scan_en_i`` to ``scan_out_o`` (ns)
     - -2.81
     - -2.60
   * - Electrical
     - met
     - SRAM data input slews up to 0.84 ns against 0.595 ns (5 pins) and
       ``u_coef`` outputs at 68.5 fF against 64 fF (2 pins)

The held values no longer miss. The worst path is now the one that the
synthesis study warned of: the field model's sensor timeline (``at``) into
the operand multiplexers' select, whose fanout tree from ``repair_design``
is six stages of ``sg13g2_buf_1`` and ``buf_2`` (about 2.3 ns)::

    u_field.at[22]/Q              3.484
    place23494 .. place23486      5.198 .. 6.993  (buf_1 and buf_2)
    g_unit[2].hold_b[13]/D       10.151   slack -0.337

Sizing those buffers up is within the ECO stage's reach, which has not run on
this database. The SRAM pin slews and loads are new misses of the same kind,
long nets into the macro pins that the repair before routing left weak.
The clocks group passes every item on this database (insertion, slew and the
registers at ports near their mean arrival, in every mode). Not checked on
this database: the layout groups, DRC, LVS and our own reports.
