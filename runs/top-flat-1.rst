top-flat-1: the flat reading keeps the lanes' port capacitance
===============================================================

The flat timing of top-signoff-6 missed hold by 1.2 ps at FF on one path, from u_lane3's
``u_ports.out_data[53]`` register into the packer's ``g_lane[3].u_buffer.port_data[53]``, in both
modes. The ``signoff`` command, timing the same layout with the lanes' views, read that endpoint at
+20.8 ps. This run finds the cause in the flat reading, fixes the reading, and measures the
top-signoff-6 layout again: its databases, its sign-off output and the lanes' (lane-signoff-6) are
the same. Only the flat reading (``flow/checks/measure_flat_design.tcl``) changed, and, in the last
section, the script that writes the top's timing model.

Cause
-----

The two timings of the path were compared pin by pin (``report_checks -fields {cap slew}`` in both
sessions, at FF in the functional mode). The clock paths match. At u_lane3's output inverter
``_31938_`` they differ:

.. list-table::
   :header-rows: 1

   * - Timing
     - Load of ``_31938_/Y``
     - Inverter and net to the first top buffer
     - Slack
   * - flat, four lanes (top-signoff-6)
     - 3.4 fF
     - 11.9 ps
     - -1.2 ps
   * - the command, lanes' views
     - 10.1 fF (the view's 9.03 fF pin and the top's net)
     - in the view's arc
     - +20.8 ps
   * - flat, this run
     - 10.1 fF
     - 21.3 ps
     - +19.4 ps

The lane's own extraction gives the net ``out_data[53]`` 9.03 fF (its D_NET total). Of that,
6.7 fF are coupling capacitors whose end on this net is the port node ``out_data[53]``
(4.17 fF of them to one neighbour). In the flat design, that node is a hierarchical pin of
u_lane3, read under ``read_spef -path u_lane3``, and sta dropped those coupling capacitors without
a message. A lane or the top read alone grounds every coupling capacitor, since neither is read
with ``-keep_capacitive_coupling``. So every net through a lane port was lighter in the flat
design than in either level, which made its paths faster than they are: hold looked worse and setup
better. The same happens to coupling capacitors on the lanes' pins in the top's extraction (5,562
of them name a lane pin).

Fix
---

``measure_flat_design.tcl`` now reads each level's parasitics from a copy that writes every
coupling capacitor ending on a port or pin of its own net as a ground capacitor on that node, as sta
treats it in each level read alone (330,823 of 3,671,228 coupling capacitors at the top and 135,808
of 1,542,816 in the lane, at FF). The copy is made per session and deleted once read, so that
sessions run side by side do not share it.

A new verdict compares each lane port's net in the flat design with the wire capacitance that both
levels' extractions give it (the lane's D_NET total plus the top's, pin capacitance aside), for all
1,716 port nets (1,712 with a top net too):

.. list-table::
   :header-rows: 1

   * - Reading
     - Port nets short of their extraction
     - func hold at FF
   * - without the copy's grounding (the reading of top-signoff-6)
     - 451 (``FAIL``)
     - -1.2 ps
   * - with it
     - 0 (``pass``)
     - +7.0 ps
   * - with it, on the bad input ``tests/cases/spef_port_node.tcl`` (the lane's port nodes
       misnamed in their capacitances)
     - 1,596 (``FAIL``, as ``make measure-flat-timing-fails`` requires)
     - -6.4 ps

The first row was a probe with the grounding taken out of a scratch copy of the script; the other
two are the committed check.

Results on top-signoff-6
------------------------

``make -j2 -k measure-flat measure-flat-timing-fails measure-skew-fails`` (``MEASURE_THREADS=2``) on
top-signoff-6's sign-off output and lane-signoff-6's:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - func
     - +5.1 ps (u_lane1's ``u_eia1.eval_q[11]``)
     - +12.0 ps
     - +286.2 ps
     - +7.0 ps (the packer's ``g_lane[2].u_buffer.slot_data[0][214]``, scan input)
   * - shift
     - +1,241.0 ps
     - +6.1 ps (the distributor's ``beat_data[219]``, scan input)
     - +1,490.1 ps
     - +10.0 ps (u_lane0's ``u_in_buffer.side[3][4]``, scan input)

Flat timing passes in both modes at both corners; the ``flat_timing`` row leaves signoff/pending.
The hold minimum at FF is the command's own figure on the views (+7.0 ps).

Skew over the flat block is unchanged: 93.9 ps at SS (core clock at 403.9 to 497.8 ps over 46,277
register and 13 macro clock pins) and 60.6 ps at FF (257.1 to 317.8 ps), against 100 ps: pass.

All three bad inputs of the flat timing check fail as they must: a dropped net in the lane's
parasitics (``FAIL 1 loaded drivers without parasitics``), the misnamed port nodes above, and a
clock too fast for the layout (``FAIL func worst setup slack -558.4 ps at slow``).

What this run did not do
------------------------

- The lanes' views were not changed. The top-signoff-6 databases were not touched, and the
  ``signoff`` command was not run again.
- The timing model's comparison with the flat block also reads the flat design through this script.
  Run again (``make build/pdcp_engine/reports/timing_model.pass``), it gives the same figures as on
  top-signoff-6: 2,444 of 3,398 port slacks over 10 ps at SS (up to 298.8 ps optimistic) and 1,774
  at FF (up to 185.2 ps), two port checks timed on one side only, and the core clock's insertion
  13.8 ps under the flat at SS: FAIL, still listed. Why no figure moved was not read further.

The comparison's own tables (``build/pdcp_engine/views_work/model/``) were then read by port group,
counting the differences over 10 ps (model slack minus flat slack; every one of them is optimistic):

.. list-table::
   :header-rows: 1

   * - Ports
     - As constrained, SS
     - No derate on either side, SS
     - As constrained, FF
   * - ``m_axi_rdata`` (inputs)
     - setup 512 (up to 22.6 ps), hold 512 (29.2 ps)
     - none
     - setup 474, hold 512
   * - ``cmd_data`` (inputs)
     - setup 128 (23.1 ps), hold 128 (30.4 ps)
     - none
     - setup 128, hold 128
   * - ``m_axi_wdata``, ``cpl_data``, ``m_axi_araddr``, ``m_axi_awaddr``, ``m_axi_wstrb`` (outputs)
     - hold 512, 128, 70, 70, 64 (up to 22.6 ps)
     - hold 512, 128, 70, 70, 64 (up to 23.8 ps)
     - hold 97, 109, 0, 32, 6
   * - ``scan_in``, ``scan_out``
     - hold 128 (89.6 ps), 66 (32.5 ps)
     - hold 100 (48.8 ps), 66 (34.2 ps)
     - hold 128 (51.7 ps), 56 (17.3 ps)
   * - ``cmd_ready``, ``cpl_valid`` (outputs)
     - hold, up to 194.3 ps
     - hold, up to 204.5 ps
     - hold, up to 108.6 ps
   * - ``fabric_rst_n`` (input, bounded by ``set_max_delay -ignore_clock_latency``)
     - setup, 298.8 ps
     - setup, 294.5 ps
     - setup, 185.2 ps

So the data inputs' differences are the 5% derates, which ``write_timing_model`` sets aside, and
the outputs' are the single register-to-output arc taken from the latest path, which no derate
setting changes; the reset input's is the third cause in signoff/pending. ``signoff/pending`` gives this as the timing model's fourth cause.

Derates in the top's timing model
---------------------------------

``flow/scripts/views_top.tcl`` now takes each input's slacks in the view session with the derates
and again without them, after the model is written, and adds the difference, rise and fall apart,
to that input's setup or hold values in the model. The mode's input delays count from a register's
clock pin inside the block (``at_mean_arrival``); that pin's derated arrival is part of the
difference but not of the block's checks, so it is taken out again for the clock of each input's
worst path. A first form without that step put every data input 20 ps pessimistic at SS (2,160
port slacks over 10 ps). Inputs with no clocked path in the functional mode (the two resets and the
64 ``scan_in`` bits) keep the values written. Outputs keep their arcs, since one register-to-output
delay serves setup and hold at the level above alike.

``make build/pdcp_engine/views/pdcp_engine_slow.lib build/pdcp_engine/reports/timing_model.pass``
on top-signoff-6 (the view sessions add the derates to 341 inputs, at most 33.7 ps at SS):

.. list-table::
   :header-rows: 1

   * - Corner
     - Port slacks over 10 ps, before
     - After
     - Largest optimistic
     - Largest pessimistic
   * - SS
     - 2,444
     - 1,084
     - 298.8 ps (``fabric_rst_n`` setup)
     - 17.4 ps
   * - FF
     - 1,774
     - 448
     - 182.8 ps
     - 16.2 ps

Every data input is now within 10 ps at both corners. What is left are output hold
(``m_axi_wdata``, ``cpl_data``, ``m_axi_araddr``, ``m_axi_awaddr``, ``m_axi_wstrb`` about 20 ps at SS,
``cpl_valid`` and ``cmd_ready`` up to 194.3 ps), ``scan_in`` hold (89.6 ps at SS) and the resets'
setup: FAIL, listed. The check's second comparison, with no derate on either side, now reads more
differences (2,414 at SS), since the model's inputs carry the derates and the flat side there has
none; the comparison as constrained is the one the bound applies to.
