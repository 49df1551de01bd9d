mutants-4: formal checks of the two survivors
=============================================

``tests/formal/mutant_equivalence.sh`` applies a mutant patch to a copy of ``rtl/`` and proves it
against the original by k-induction in SymbiYosys (smtbmc with Yices; no adder in either miter is
wider than 32 bits). Registers start at zero, as in the sign-off's own mutant proofs. Macro contents
start free and equal in both copies, and every input is free in every cycle, resets included. The RTL
was not changed. The runs were made on the RTL of commit ``82bfc50`` (frozen since ``e73811c``).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Proof
     - Result
   * - ``pdcp_sram_sp.sv:66``, ``!we`` stuck at 1 (``mutant_read_pending_write.patch``)
     - sram_miter at 128x64, 256x128, 256x64 and 64x256, with and without reads in reset; pool_read_flags
     - all nine pass, equivalent where the read data is used
   * - ``pdcp_sram_sp.sv:66``, ``!we`` inverted (``mutant_read_pending_inverted.patch``, bad input)
     - sram_miter 128x64, then BMC of the read data alone
     - FAIL, reported NOT EQUIVALENT
   * - ``pdcp_lane.sv:220``, ``phase_run || phase_drain`` stuck at 1 (``mutant_phase_active_stuck.patch``)
     - lane_facts, then the two-lane miter
     - facts pass, miter **not proved**

SRAM read-pending flag
----------------------

The mutant also sets ``read_pending`` after a write, so ``rdata_q`` reloads from the macro's read
register, which a write leaves unchanged. We proved that the read data of the two copies is the same
two cycles after every read made out of reset, with no assumption, for each of the four macro sizes.
Under the assumption that no read is made while ``rst_n`` is low, it is the same in every cycle.
That assumption does not hold in the design. A reset that starts in an odd pool cycle can take a
segment read in its first cycle, and a BMC run without the assumption shows the copies part
(a read in reset, then a write, different ``rdata`` three cycles later). A second proof,
``pool_read_flags``, shows that ``header_data_valid``, ``seg_rsp_valid`` and ``last_arrives`` in
``pdcp_descriptor_pool`` each come exactly two cycles after a read of both macros made out of reset.
The data is only taken under those flags, at ``pdcp_dispatcher.sv`` lines 222 to 236,
``pdcp_gather_engine.sv`` lines 380 to 383, and ``pdcp_descriptor_pool.sv`` lines 318 to 331, so the
outputs of the engine do not change. We checked that last step by reading the code, not with a tool.

::

  PASS mutant_read_pending_write sram_256x64_landed: ... returned pass for basecase, ... returned pass for induction, successful proof by k-induction.
  PASS mutant_read_pending_write sram_256x64_reset_idle: ... successful proof by k-induction.
  PASS mutant_read_pending_write pool: ... successful proof by k-induction.
  EQUIVALENT mutant_read_pending_write: read data equal wherever the pool takes it
  FORMAL PASS

  FAIL mutant_read_pending_inverted sram_128x64_landed: engine_0 (smtbmc yices) returned FAIL for basecase
  NOT EQUIVALENT mutant_read_pending_inverted: outputs differ (sram_miter.landed_equal at sram_miter.sv:33.17-33.65 step 2)
  FORMAL FAIL

Lane phase_active
-----------------

The mutant makes ``phase_active`` constant, and that net only gates the framing's word take and the
integrity unit's ``cmac_start`` and ``eia1_finish``. ``lane_facts`` proves 40 facts of the original
lane by 1-induction (base and step pass, in 10 s). Three of them say that, outside the run, drain and
finish phases, none of those three can fire: the packer queue is empty or the PDU is final, no CMAC
block is ready, and no EIA1 finish is pending. The other 37 facts tie the packer queue, the state RAM
reads, the integrity unit and the sequencer together. From these facts the two lanes step alike, but
we could not get a tool to close that last step:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Tool time
     - Result
   * - Two whole lanes, register and macro pairs asserted, 2-induction, Yices
     - 30 min
     - base passes, step undecided (time-out)
   * - Same, Z3
     - 36 min
     - base passes, step undecided (stopped)
   * - AES, SNOW 3G and EIA1 cut from the mutant and fed from the original, 1-induction, Yices
     - 24 min
     - step FAIL on ``outputs_equal``, ``in_credit``, ``u_in_buffer`` pointers and the sequencer state; the counterexample was not analysed
   * - One step of both lanes with the facts assumed, registers as ports (``yosys sat``, MiniSat)
     - 20 min
     - undecided (time-out)

So the lane mutant is **not proved equivalent**. The script says ``NOT PROVED`` for it and ends
with ``FORMAL FAIL``. No lane bad input was run, because a BMC over two lanes to the first differing
output (about ten cycles) was not tried in the time.

Weaknesses
----------

- The SRAM result rests on reading three consumers of the pool data. Other instances of
  ``pdcp_sram_sp`` (key expander, bearer table, lane state RAM) were not examined. The sign-off drew
  this mutant in ``u_pool_low``.
- The proofs start from all-zero registers. Before the first reset the state is arbitrary, and
  there the mutants can differ.
- The cut-unit miter needs the cut units' inputs proved equal (it asserts them), and it was not
  completed, so that argument is not used anywhere.

Commands
--------

::

  BUILD=build/formal tests/formal/mutant_equivalence.sh tests/cases/mutant_read_pending_write.patch     # FORMAL PASS, exit 0
  BUILD=build/formal tests/formal/mutant_equivalence.sh tests/cases/mutant_read_pending_inverted.patch  # NOT EQUIVALENT, FORMAL FAIL, exit 1
  BUILD=build/formal TIME_LIMIT=60 tests/formal/mutant_equivalence.sh tests/cases/mutant_phase_active_stuck.patch
      # lane_facts PASS, miter TIMEOUT at 60 s, NOT PROVED, FORMAL FAIL

The lane miter as the script now builds it (cut units, 1-induction) was run to its end only once, in
the scratch folder before the facts were rewritten as macros, where the step failed after 24 min.
With the default limit of 2,400 s the script's lane run ends in NOT PROVED.
