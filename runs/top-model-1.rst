top-model-1: an early-side timing model, the resets' latency-free setup, the inputs' drives
===========================================================================================

The top's timing model of top-flat-1 still read 1,084 of 3,398 port slacks more than 10 ps from the
flat block at SS and 448 at FF. Almost all of them were output hold, where each register-to-output
arc is one delay taken from the latest path, and the two reset inputs, whose setup values counted
from the clock pin with the capture flop's latency. This run changes only the scripts that write
the top's views and the check that reads them back (``flow/scripts/views_top.tcl``,
``flow/checks/measure_timing_model.tcl``, ``mk/views.mk``). The layout is top-signoff-6's, with
lane-signoff-6's views. Neither the databases nor the ``signoff`` command were run again.

What changed
------------

- **An early-side model at each corner.** ``pdcp_engine_CORNER_early.lib`` is the late model with
  each output's register-to-output delay table moved from the latest path to the earliest. The
  shift is the earliest less the latest arrival at the port's driver, rise and fall apart and
  without derate, and it is added to every entry of the table. The transition tables stay. Slow
  corner: shifts from -204.7 to -5.0 ps over 506 outputs; fast: -114.6 to -3.6 ps. The level above
  reads the pair with ``read_liberty -max`` and ``read_liberty -min``. The check does the same.
- **The outputs' late arcs stay as written.** A first form also added the derate share to the late
  arcs, 17.6 to 57.3 ps. top-flat-1's tables show why that is wrong: the model's output setup
  slacks were already within 0.6 ps of the flat's, derated or not. The level above derates a model
  arc as it does any cell arc, so only the inputs' check values, which are not derated, needed the
  derates added. That form was stopped before its check and is not in the commit.
- **A port's net is found through the database.** ``m_axi_bready`` has no port buffer, and its net
  has another name, so a first run moved 505 outputs and left ``m_axi_bready`` on its latest path
  (117.8 ps optimistic at SS).
- **The resets' setup values are the latency-free bound's.** ``set_max_delay -ignore_clock_latency``
  bounds the path from each reset pin, and the model's arc counted from the clock pin with the
  capture flop's latency (-361.2 ps to the core clock at SS). Each reset's setup value, rise and
  fall, is now the bound less the port's arrival and the worst slack of paths from it. That slack
  comes from the session's constraints as written back (``write_sdc``). The worst path ends at a
  gate input that a constant stops (``_090790_/B``), not at a flop. So the one value goes on each
  clock's setup arc of the pin, and a fall value is added where the writer gave none. At SS the
  values are 88.3 and 89.0 ps (``core_rst_n``) and 92.2 and 90.7 ps (``fabric_rst_n``). A first
  form took only the paths to each clock's flops, which left the resets 21 ps optimistic.
- **Scan inputs.** The clock of each input's worst path now falls back to the earliest path where
  setup is cut, as for ``scan_in`` in the functional mode.
- **Each input's drive leaves its check values.** After the steps above, ``scan_in`` hold still
  read up to 62.4 ps optimistic at SS, and ``m_axi_wready`` 15.7 ps (hold) and 17.4 ps (setup, the
  other way). The paths of ``scan_in[34]`` in the view session show why. Its port drives 21.5 fF
  with no port buffer, and the SDC's driving cell and the port's net take 40.8 ps to the first load.
  ``write_timing_model`` counts that delay in the input's check values. The level above then counts
  its own driver into the model's pin again, and the check does the same. The views now take each
  input's delay to the pins on its net, rise and fall, without derate: to the latest load for
  setup and the earliest for hold. It comes off the setup values and onto the hold values. The
  derate share of that delay is also left out of the derates added, since the level above derates
  its own driver. The resets' setup values now count from the first pin after the port too. A
  first form found the delay from one path search for each input, edge and side, which took 25 min
  at one corner; it now reads the arrivals at the port and its loads, and the slow corner's session
  takes 4 min again.

Results
-------

``make views-top`` on top-signoff-6 (the views, then the comparison at slow and fast), before and
after the inputs' drives came out of their check values:

.. list-table::
   :header-rows: 1

   * - Corner
     - Port slacks over 10 ps, top-flat-1
     - Early side and resets
     - And the drives
     - Largest optimistic
     - Largest pessimistic
   * - SS
     - 1,084 of 3,398
     - 104 of 3,400
     - 73 of 3,400
     - 37.1 ps (``scan_in[24]`` hold)
     - 19.0 ps (``scan_in[45]`` hold)
   * - FF
     - 448 of 3,398
     - 86 of 3,400
     - 82 of 3,400
     - 18.3 ps (``scan_in[0]`` hold)
     - 22.8 ps (``scan_in[45]`` hold)

The two further slacks are the resets' fall setup, which the model now times, so no check is timed
on one side only (two before). Every output, data input and reset is within 10 ps at both corners:
``m_axi_wready`` within 2.7 ps, the resets within 0.1 ps at SS, and ``m_axi_bready``, the largest
output, 9.1 ps at FF. What is left is ``scan_in`` hold alone:

- The bits that feed the lanes' chains (``scan_in[0]`` to ``[31]``) read 24 to 37 ps optimistic at
  SS and 12 to 18 ps at FF. The lanes' own models carry no derate in their checks (``views.tcl``),
  so the lanes' share is missing from both the top's view session and its model. Adding the derates
  to the lanes' models changes the views that the top is built on, so it waits for a rebuild of the
  top.
- Nine of the top's own chains (``scan_in[34]``, ``[35]``, ``[37]``, ``[39]``, ``[45]``, ``[49]``,
  ``[51]``, ``[52]``, ``[59]``) read 10 to 23 ps pessimistic. Their ports drive long nets, and the
  delay taken out includes the net's wire delay to the load, which belongs in the check. The
  arrivals give the driving cell and the wire together, and they were not split.
- The core clock's earliest insertion is 13.8 ps under the flat at SS (unchanged).

Bad inputs
----------

``make views-fails`` adds a case: the check given the late model as its early side too. It fails
as it must, with 1,023 port slacks over 10 ps at SS and ``cpl_valid`` hold 192.9 ps optimistic.
The earlier cases also still fail as they must: the two abstracts, and the model written with the
clock drivers (8 insertion delays over 10 ps, 1,641 port slacks).

What this run did not do
------------------------

- The lanes' views were not changed. Adding the derates to the lane's checks changes the views that
  the top is built on, so it waits for a rebuild of the top.
- The release build's top has not been built yet, so none of these figures come from it.
