SRAM input antennas
===================

The sign-off's antenna check and our flow's ``check_antennas`` passed on
release 1.0, but neither sees the gates inside the SRAMs. We ran a stricter
copy of the kit's antenna deck on the release GDS, which gives no credit for
a diode (or a driver's diffusion) that only a higher metal joins. It is the
kit's ``antenna.drc`` with three substitutions, made at run time and not
kept in the repository::

    D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
    sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
        -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
    klayout -b -r strict.drc -rd input=final.gds -rd topcell=olivinex_pe -rd report=antenna.lyrdb

It took 1 h 25 min on one thread (5.5 GB).

Findings on release 1.0
-----------------------

The deck marked five gates, each on the five cumulative layers from Metal3
or Metal4 up (44 markers). Four are inside SRAMs, at the input stage of an
address or data pin, and one is a standard-cell gate.

.. list-table::
   :header-rows: 1

   * - Gate
     - Net
     - Deck's ratio
     - check_antennas, routed part
     - Pin's own share (LEF)
   * - ``u_coef`` ``A_BIST_ADDR[6]``
     - net36076
     - 250.6
     - 196.2
     - 54.1
   * - ``u_decay`` ``A_ADDR[7]``
     - net23327
     - 243.1
     - 180.0
     - 62.7
   * - ``u_offset`` ``A_ADDR[7]``
     - net23335
     - 206.6
     - 143.5
     - 62.7
   * - ``u_fb0`` ``A_DIN[0]``
     - net26907
     - 200.1
     - 189.9
     - 9.8
   * - scan flop at (1670.8, 837.5)
     - not traced
     - 200.1
     -
     -

The SRAMs' LEFs give each input pin its gate area and, as
``ANTENNAMAXAREACAR``, the cumulative ratio of the SRAM's own metal behind
the pin. ``check_antennas`` judges the routed metal against the gate area
but does not add that share, while the deck measures the whole net down to
the gate. The routed ratio plus the pin's share came within 0.4 of the
deck's figure on all four SRAM gates. None of the three SRAMs alone breaks
the deck (each ran clean in a minute), so the excess is our routing to the
pins, long Metal3 and Metal4 runs that reach the driver only through Metal5.
The kit's own deck and the sign-off pass these nets, since they credit the
driver joined through Metal5. A ratio up to 220 is commonly let stand, and
``u_coef`` and ``u_decay`` are above it.

Fix
---

The closing ECO session now measures every SRAM input pin after its
first antenna repair: ``check_antennas -net`` on the pin's net, with the
routed cumulative ratio of that pin's gate plus the pin's own share from the
SRAM's LEF, against the layer's limit. A pin within 20 of the limit gets an
``sg13g2_antennanp`` placed beside it, and its net is routed again. At the
end of the session the same measure is printed for every pin, now with the
diode's credit where the diode joins below the layer judged.

Trial on the release database
-----------------------------

We ran the new step alone on the release run's final database at four
threads (trial ``sram_antennas``, eco_close.tcl of this commit, the
session's other repairs left out): fillers out, the measure, the diodes,
fillers back and the router over the changed nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - SRAM inputs within 20 of the limit (1,462 measured, 83 s)
     - 8
     - 0
   * - worst, routed ratio plus the pin's share, less the limit
     - +50.3 (``u_coef`` ``A_BIST_ADDR[6]``)
     - every diode joined below the layers judged
   * - nets over the ratio by ``check_antennas``
     - 0
     - 0
   * - router markers
     - 0
     - 0 after four iterations (181, 5, 4, 0)

The eight pins were the four above and four data inputs of ``u_fb0`` and
``u_fb1`` between 180 and 190. Their diodes moved at most 10.7 um from the
pins in legalization. The measure prints every net's antenna report into
the session's log (about 300,000 lines for each pass over the pins).

The stricter deck on the trial's GDS (streamed and filled by the flow's GDS
recipe with its final database pointed at the trial, 1 h 04 min) marked
only the standard-cell gate, at 200.1 as before, on its four layers from
Metal4 up. The four SRAM gates are gone.

Not checked here
----------------

* The standard-cell gate at 200.1, inside the scan flop
  ``held_value[4]`` of the field model's ``g_value[64]``, which
  ``check_antennas`` passes and which the new step does not touch. Its pin
  and net were not traced.
* The head of ``flow/macro_diodes.tcl`` and run record "Fourth pass" say
  that the SRAMs' LEFs carry no antenna values. They carry gate areas and
  their own metal on every input and a diffusion area on every output. The
  six gates that record put on nets driven by SRAM outputs (four of
  ``u_coef``, two of ``u_fb0``) may well have been these input gates; that
  GDS is no longer kept, so this was not settled. The comment is corrected
  at the next change of that stage, since a change reruns it.

A whole closing session with the step, on the release run's ECO database
at four router threads (trial ``close_sram_antennas``, 646f331), made the
same repairs as the release's (157 cells changed, 297 nets routed again,
setup +0.084 ns after sizing) with the 8 diodes ahead of them, and routed
with no marker. Its antenna round then mended the 4 nets that the routing
left over the ratio, and at its end no net was over the ratio and no SRAM
input was within 20 of the limit (1,462 measured). Run r11's closing session measured 4 SRAM inputs within 20 of the
limit and gave each a diode.
