tags-1: a completion tag given again while its completion is still inside the block
==================================================================================

The bench run ``+test=tags`` writes bearer context 0 (EEA0, no integrity), holds ``cpl_ready`` at 0
and sends 150 PDUs of ten words back to back, each with eight one-byte segments whose sources lie
in distinct beats. It fails when an AR or AW of the 129th PDU, which takes tag 0 again, or of a
later PDU is raised before a completion has left the port, or when the port takes more than 130
PDUs. It then raises ``cpl_ready`` and expects all 150 completions in order. Verilator, rated
clocks (core 943 ps, fabric 1250 ps), seeds 1 to 8 with the same result.

Before and after
----------------

On the RTL before ``51d39ea`` (run at ``21a6789``), whose parser counted a tag free when the completion entered the
completion crossing::

    2235.6 ns ERROR [tags] bench: AR of PDU 130 (number 129 in the stream, tag 0) at 0120028960 raised while no completion had left the port
    2354.4 ns ERROR [tags] bench: AW of PDU 130 (number 129 in the stream, tag 0) at 0120028de0 raised while no completion had left the port
    3488.1 ns [tags] 139 of 150 PDUs taken with every completion held; 9 past the 128th read and 9 written
    BENCH FAIL

The 9 PDUs past the 128th are the egress FIFO's 8 entries and its port register. With the tag count
taken from the port (``51d39ea``), the egress counts departures in Gray code and the count crosses
back to the parser::

    3333.1 ns [tags] 130 of 150 PDUs taken with every completion held; 0 past the 128th read and 0 written
    3883.1 ns [tags] 150 completions in order after the release
    BENCH PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - PDUs taken with every completion held
     - 139
     - 130 (128 and one ten-word packet in the command buffers)
   * - reads and writes of PDUs 129 and later before a completion left
     - 9 and 9
     - 0 and 0

Function sign-off on ``51d39ea``
--------------------------------

``signoff run signoff/pdcp_engine.toml --only lock,design,bench,mutants,coverage -j 3``: PASS, with
16 bench runs, lines 99.93% and branches 99.94%, mutants 90% (27 of 30) and 100% of control (20 of
20). The three survivors are those of mutants-3 and mutants-4. The fabric side's unit bench and the
control unit bench pass with the new port; neither checks the departure count itself, which the
engine's bench covers through ``+test=tags`` and ``+test=stalls``.

Not run here: the crossing check, which needs the lane's routed views, and every layout check; the
top built on this RTL is part of the next clean build.
