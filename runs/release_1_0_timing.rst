Release 1.0, flat timing of the final database
==============================================

Flat timing of the release run's final database with the parasitics of its
own sign-off run, from ``make -f flow/Makefile paths`` (each mode and corner
in a session of its own, the corner's Liberty alone, clocks propagated). The
figures equal those of the sign-off's slack items.

=====  ======  =========  =========  ========  ========
Mode   Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS
=====  ======  =========  =========  ========  ========
func   slow    +0.06      0.00       +0.16     0.00
func   fast    +4.27      0.00       +0.02     0.00
mbist  slow    +0.06      0.00       +0.16     0.00
mbist  fast    +4.27      0.00       +0.02     0.00
shift  slow    +0.52      0.00       +0.16     0.00
shift  fast    +2.49      0.00       +0.02     0.00
=====  ======  =========  =========  ========  ========

The worst setup path (func, slow corner, +0.061 ns) is the one that bound
run ``sixth_pass``. It runs in the field model from
``u_field.combined[1512]`` into a held operand, through a chain of 22
alternating ``sg13g2_nor2`` and ``sg13g2_nand2`` cells of an adder's carry.
Its launch clock comes at 3.199 ns and its capture clock at 2.813 ns::

    Fanout  Cap    Slew   Delay  Time
            0.079  0.000  3.199 ^ u_field.combined[1512]/CLK (sg13g2_sdfrbpq_1)
        2   0.016  0.109  0.408  3.607 v u_field.combined[1512]/Q
        2   0.084  0.078  0.189  3.797 v place32565/X (sg13g2_buf_8)
        8   0.094  0.084  0.186  3.982 v place32564/X (sg13g2_buf_8)
        2   0.087  0.571  0.538  5.127 ^ _194626_/Y (sg13g2_nor2_2)
            (22 carry cells, 3.86 ns)
        6   0.097  0.097  0.228  9.217 ^ place18617/X (sg13g2_buf_8)
        1   0.005  0.040  0.055  9.499 ^ _247756_/Y (sg13g2_nand2_2)
                          9.499 ^ u_field.g_value[76].held_value[14]/D
        required 9.560 (clock 9.956, uncertainty -0.200,
        pessimism +0.122, setup -0.318), slack +0.061

The worst hold path is in ``func`` (and the same in ``shift``) at the fast
corner, +0.022 ns from ``u_decay.slope[2]`` straight into
``u_field.g_value[33].g_copy[0].held_value[5]``, whose clock comes 0.270 ns
after the launching flop's (1.397 ns against 1.127 ns).
