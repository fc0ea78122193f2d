.. ============================================================================
.. 034-setup-skew.rst                  Setup of the derivative at SS
.. ============================================================================

=================================================
Run 034: setup of the derivative, useful skew
=================================================

1. Finding
==========

Run 033, the first full pass of the derivative (commit 622de06), signed
off at +12.5 ps of setup at SS, under the goal of 15 ps. The flow's worst
paths check on its final database gave the following paths, with the
clock latency at the launch and capture points in ps.

==================================================================  =====  ======  =======  =====
Path                                                                Slack  Launch  Capture  Skew
==================================================================  =====  ======  =======  =====
``m_axis_qp_tready`` to ``u_normalize/entry_valid[0]``              10.1   234.5   193.7    -40.8
``m_axis_qp_tready`` to ``u_normalize/entry_valid[1]``              11.9   234.5   193.7    -40.8
``m_axis_qp_tready`` to ``u_normalize/read_select``                 29.4   234.5   193.7    -40.8
``u_block/read_select`` to ``m_axis_rec_tdata[52]``                 33.6   229.1   195.6    -33.5
``u_intra/u_residual_columns/p08_coefficient[979]`` to
``u_intra/u_plane_sum/p09_partial_sum[75]``                         34.3   232.3   193.4    -38.9
==================================================================  =====  ======  =======  =====

The derivative's worst paths launch 33 to 41 ps later than they capture,
as release 2.0's do. For paths between registers most of it is the 5%
derate on each side of a 230 ps tree, of which the common part is given
back. A port's budget counts from the mean clock arrival (234.5 ps at SS,
late) while the registers behind the stream ready inputs sit on an early
leaf (193.7 ps, early), and no pessimism is given back there.

Only two ends lay under the goal. Their path from ``m_axis_qp_tready``
passed two hold buffers, 32.7 ps on the port net ahead of the fanout and
25.4 ps in front of ``entry_valid[0]``, which the hold repair after the
clock tree put there for ``u_normalize/output_valid``, whose hold at FF is
the tightest on that port (+17.4 ps in run 033). The two registers had
143 and 161 ps of setup slack on their own paths and 30 and 34 ps of
hold at FF.

2. Fix
======

The routed ECO gained a useful skew step, which a level turns on with
``useful_skew_goal``. The SS session lists every register under the goal
whose own paths have at least ``useful_skew_room`` (60 ps) of setup
slack. The FF session gives each listed register whose data input has at
least ``useful_skew_hold_room`` (25 ps) of hold a ``BUFx2`` clock buffer
of its own (``insert_buffer -load_pins`` on its clock pin), then repairs
hold as before and routes the change. The derivative sets a goal of
22 ps. ``genipap_aqm`` leaves it off, and its layout is unchanged.

.. code-block:: text

   ECO: u_normalize/entry_valid[0]$_DFF_P_ at 11.2 ps, 161.3 ps on its own paths, listed for skew
   ECO: u_normalize/entry_valid[1]$_DFF_P_ at 13.1 ps, 143.1 ps on its own paths, listed for skew
   ECO: u_normalize/entry_valid[0]$_DFF_P_ has 34.5 ps of hold at FF, clock buffer added
   ECO: u_normalize/entry_valid[1]$_DFF_P_ has 30.3 ps of hold at FF, clock buffer added
   ECO: at SS before, setup WNS 27.9 ps, hold WNS 25.6 ps, 0 slew and 0 load violations

The buffers moved both registers' clock 20.6 ps later at SS (early
arrival 193.7 to 214.3 ps), inside the insertion and skew targets. Their
setup at SS rose to +24.0 and +22.9 ps, and their hold at FF fell to
+25.0 and +24.5 ps. Threshold recovery then had room above its 20 ps
floor and moved 18,024 cells to slower thresholds.

3. Results
==========

The following table compares run 033 with run 034 (commit 1b31900),
whose whole sign-off ran with ``--record``. The clock figures are the
own check's, on the routed wires.

=====================================  ==============  =================
Figure                                 Run 033         Run 034
=====================================  ==============  =================
Setup at SS, sign-off                  +12.5 ps        +24.6 ps
Setup at SS, flow's final report       +8.0 ps         +19.3 ps
Worst ends at SS, flow's check         stream ready    ``u_intra`` and
                                                       ``u_normalize``
Hold at FF, sign-off                   +6.7 ps         +6.7 ps
SLVT share                             31.1%           9.0%
``clk`` insertion and skew             not run         276.8, 54.9 ps
Cell area                              7,285.6 um2     7,285.7 um2
=====================================  ==============  =================

The worst paths after the fix are those of ``u_intra`` and
``u_normalize``, at +20.0 ps in the flow's check, and they still launch
34 to 37 ps later than they capture. They were left alone, since they
meet the goal and each would need a register of its own whose paths
onward have room.
