Fifth pass, flat timing of the final database
=============================================

Flat timing of run ``fifth_pass``'s final database (ECO stage at ff87660)
with the parasitics of its sign-off run, from ``make -f flow/Makefile paths``
(each mode and corner in a session of its own, the corner's Liberty alone,
clocks propagated). The figures equal those of the sign-off's slack items.

=====  ======  =========  =========  ========  ========
Mode   Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS
=====  ======  =========  =========  ========  ========
func   slow    -0.11      -0.37      +0.18     0.00
func   fast    +4.28      0.00       +0.02     0.00
mbist  slow    -0.11      -0.37      +0.18     0.00
mbist  fast    +4.28      0.00       +0.02     0.00
shift  slow    +0.40      0.00       +0.13     0.00
shift  fast    +2.51      0.00       +0.01     0.00
=====  ======  =========  =========  ========  ========

Ten endpoints miss setup, all of them held operands of the field model's
multipliers behind the operand select. The worst path (func, slow corner)
runs through the placement's fanout buffers and a fanout buffer of the ECO's
own, an ``sg13g2_buf_1`` that drives 112 fF, which the ECO's repair sized on
no wire at all (run record "Fifth pass")::

    Fanout  Cap    Slew   Delay  Time
            0.044  0.000  2.919 ^ u_field.at[5]/CLK (sg13g2_sdfrbpq_2)
        6   0.096  0.273  0.581  3.499 v u_field.at[5]/Q
        8   0.110  0.160  0.344  3.843 v place32873/X (sg13g2_buf_4)
        5   0.146  0.472  0.451  5.086 ^ place24986/X (sg13g2_buf_2)
        2   0.052  0.177  0.451  5.537 ^ place24985/X (sg13g2_buf_2)
        8   0.112  0.710  0.663  6.201 ^ fanout39448/X (sg13g2_buf_1)
        5   0.040  0.263  0.475  6.676 ^ place24984/X (sg13g2_buf_1)
        8   0.029  0.194  0.315  6.991 ^ place24983/X (sg13g2_buf_1)
        8   0.030  0.198  0.298  7.288 ^ place24982/X (sg13g2_buf_1)
        1   0.017  0.423  0.469  7.975 ^ _257840_/Y (sg13g2_a221oi_1)
        1   0.038  0.122  0.288  8.846 v wire35297/X (sg13g2_buf_2)
            (three more wire buffers, 0.70 ns)
                          9.712 v u_field.g_unit[7].hold_b[13]/D
        required 9.600 (clock 9.909, uncertainty -0.200,
        pessimism +0.218, setup -0.327), slack -0.112

The worst hold path is in ``shift`` at the fast corner, +0.012 ns from
``u_receiver.word_fifo.gen_row[1].row_data[27]`` to
``u_receiver.rx_wr_data[27]``, a crossing that is asynchronous in operation
and timed on one clock in shift.
