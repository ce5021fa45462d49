.. ============================================================================
.. r043_paths.rst
.. Worst paths of release 1.7 at 7.5 ns, by class
.. ============================================================================

================================================
r043: worst paths of release 1.7 at 7.5 ns
================================================

``scripts/endpoint_classes.tcl`` sorted every setup endpoint of the
functional mode of release 1.7 at 7.5 ns by the class of its worst path, at
the slow corner with OCV 5%, once on sign-off's extraction and once on the
project's extraction with the metal fill drawn in as ground. The database
and parasitics were those of run r042, whose final DEF, netlist and GDS run
r043 rebuilt byte for byte. The memory-test read comes from the project's
own script, with the functional access time assumed.

Worst slack by class
====================

The table lists the endpoints of each class and the worst slack, in ns,
against release 1.6 at 7.5 ns (run r040). Every endpoint meets setup.

======================================  =========  ==============  ==============  ===============
class                                   endpoints  release 1.6     release 1.7     release 1.7,
                                                   (r040)          (r043)          fill as ground
======================================  =========  ==============  ==============  ===============
functional SRAM read                    512        -0.257          +0.667          +0.620
memory-test read (own script)           512        -0.638          +0.477          +0.458
``out_ready`` to the FIFO read side     79         -0.339          +0.164          +0.071
clock-gate enables                      43         +3.331          +3.397          +3.215
direction vote loop                     5          +5.176          +5.316          +5.250
port paths                              359        +0.902          +0.797          +0.737
remaining register paths                16,452     -0.261          +0.317          +0.053
======================================  =========  ==============  ==============  ===============

The worst path of the whole mode is ``out_ready`` at +0.164 ns, which is
sign-off's setup slack, and with the fill a register path at +0.053 ns,
which is the fill check's figure.

Worst paths
===========

``out_ready`` to ``u_stream_output.out_green1[4]``, data part, slow
corner (fanout, capacitance in pF, slew, delay, time, in ns). The hold
delay cell on the port input stays, and the fanout is two sg13g2_buf_1
and one sg13g2_buf_2 deep, against five in release 1.6:

::

     1    0.003    0.027    0.003    7.461 v out_ready (in)
     1    0.004    0.065    0.622    8.083 v hold14450/X (sg13g2_dlygate4sd3_1)
     1    0.029    0.058    0.154    8.238 v input12073/X (sg13g2_buf_4)
     2    0.017    0.242    0.235    8.472 ^ _45194_/Y (sg13g2_nor2_1)
     5    0.048    0.166    0.249    8.722 v _45195_/Y (sg13g2_inv_2)
     5    0.057    0.230    0.254    8.976 ^ _45196_/Y (sg13g2_nand2_2)
     6    0.030    0.201    0.319    9.294 ^ place8651/X (sg13g2_buf_1)
     8    0.049    0.165    0.299    9.593 ^ place8649/X (sg13g2_buf_2)
     7    0.035    0.229    0.313    9.907 ^ place8647/X (sg13g2_buf_1)
     1    0.005    0.099    0.149   10.056 v _45608_/Y (sg13g2_nand2_1)
     1    0.007    0.079    0.097   10.153 ^ _45616_/Y (sg13g2_nand2_1)
                   0.079    0.000   10.154 ^ u_stream_output.out_green1[4]$_DFFE_PN0P_/D

The functional read of ``u_raw2``, whose capture registers take their
clock about 1.0 ns after its ``A_CLK``:

::

     2    0.027    0.042    0.145    3.258 ^ sram_clock_west_upper_8/X (sg13g2_buf_8)
     1    0.015    0.083    6.793   10.051 ^ u_raw2.u_macro/A_DOUT[27]
     1    0.062    0.119    0.217   10.268 ^ wire12443/X (sg13g2_buf_4)
     1    0.060    0.118    0.258   10.527 ^ wire12442/X (sg13g2_buf_4)
                   0.120    0.010   10.537 ^ u_raw2.rdata[27]$_DFF_PN0_/D

The worst register path without the fill, ``u_line_buffer.tag_1[5]`` to
``u_line_buffer.slice_out[40]``, is a select fanout of sg13g2_buf_1 and an
sg13g2_a22oi_1 into 0.113 pF; with the fill the worst is
``u_stream_input.read_pointer[0]`` to ``u_line_buffer.sram_addr[16]``.
Neither class was repaired beyond what 7.5 ns asked, so both keep the weak
cells that placement's repair chose.
