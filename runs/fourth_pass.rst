Fourth pass
===========

Run ``fourth_pass`` takes the clock tree database of run ``third_pass``
(stages up to the tree on aa91e99) and runs global routing and everything
after it on 9b13fac, with eight threads for routing. It tests one change: the
0.7 ns slew bound now stands in the flow's constraints, so every stage keeps
it.

Cause
-----

The bound came in with run ``placement_slew_bound`` and was set in the
placement stage alone. Each later stage reads the flow's constraints again,
so from the clock tree on the kit's 2.5 ns limit applied. In run
``third_pass`` the repair at global routing also took out 312 rebuffer cells
that stood in chains, and sizing alone then had to mend their nets. The worst
path of that run had an ``sg13g2_xnor2_1``, the kit's only size, driving a
long wire::

    _209896_/Y (sg13g2_xnor2_1)   0.092 pF   1.194 slew   0.943 delay
    place35647/X (sg13g2_buf_8)                           0.441 delay

Fix
---

``set_max_transition 0.7`` moved into the flow's constraints (9b13fac), and
the global routing stage runs ``repair_design`` once more after the chains
come out. At global routing ``repair_design`` found 821 slew violations and
buffered 447 nets, and after the chains (143 cells) only 7 were left.

Results
-------

Both runs start from the same clock tree database. Figures are the stage's
own, slow corner with maximum RC for setup and fast corner with minimum RC
for hold.

.. list-table::
   :header-rows: 1

   * - Global routing, after repair
     - third_pass (aa91e99)
     - fourth_pass (9b13fac)
   * - Setup WNS (ns)
     - -0.75
     - -0.60
   * - Setup TNS (ns)
     - -48.5 (335 endpoints)
     - -81.9 (513 endpoints)
   * - Hold WNS (ns)
     - -0.93 (pose outputs, two corners in one session)
     - -0.08
   * - Overflow
     - 0
     - 0

The worst path now has no stage above 0.35 ns, and its data path takes
6.95 ns against 7.17 ns before. Per group of endpoints::

    266  -0.600  u_field.g_value[*].g_copy[*].held_value
      6  -0.570  u_field.g_sine[*].hold
      4  -0.400  u_mac.gen_column[*].ring
     91  -0.360  u_seq.committed
     15  -0.340  u_trim.macro/A_BIST_DIN
     90  -0.210  u_field.combined

The rest of the miss has two parts. The data paths are too long: from the
launching register's clock pin to the capturing one's data pin they take
6.95 ns (held values) and 6.70 ns (``committed``), where the period leaves
6.63 ns after uncertainty and setup time. Both are adders with a ripple
carry (18 alternating ``nor2`` and ``nand2`` stages, about 3 ns). And the
clock costs about 0.26 ns on the held values. Their gates hang on the gate
tree, which shares only the pad buffer's 0.61 ns with the register tree, so
the capture clock arrives 0.37 ns before the launch clock once derated, and
0.11 ns of that comes back as reconvergence pessimism. The balancing adds
1.03 ns of delay cells at the ungated root and 0.4 to 0.9 ns above each gate,
all of it on unshared paths.

The BIST data inputs of ``u_trim`` miss for another reason: the hold repair
put two ``sg13g2_dlygate4sd3_1`` (1.39 ns) right behind the BIST element
register, ahead of the buffer tree that fans its bit out, so they lie on the
setup path too.

Clock gates on the register tree (tried, not kept)
--------------------------------------------------

We tried to hang each clock gate from the register tree near its loads, with
a chain of tap buffers, and to remove the gate tree, so that a path into a
gated register would share most of its clock path. Measured before
balancing, the gates' own subtrees take 0.8 to 1.4 ns (``u_capture_gate``,
176 registers spread over 1,734 x 1,002 um, takes 1.38 ns), while the
register tree takes 1.8 ns from its root. The deepest gates could only hang
from the register tree's root, through chains of up to four buffers over
1.4 mm, and their registers then came 4.18 ns after the clock pad, against
about 3.3 ns before. The balancing raised every other group to that, and the
stage stopped without a message in its leaf trimming. The script was not
committed. The tree needs shallower gated subtrees before gates can hang
low in the register tree.

Not checked at this stage: everything after global routing. Detailed routing
started on 9b13fac and is recorded below when it ends.
