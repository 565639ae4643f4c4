Verification
============

The top testbench has eleven runs, each from seed 1 at 1.111 ns with CONTEXTS 16. Together they
take about 7.6 s of simulation, under the 40 s that the sign-off bench allows. The partition is
tested where it stands, as ``u_store0`` to ``u_store3`` inside the top.

.. list-table::
   :header-rows: 1

   * - Check
     - ``context_store``
     - ``torgau_rob``
   * - bench (``signoff --only bench``)
     - 14 of 14 items pass
     - 16 of 16 items pass, 449.7 headers/us
   * - coverage
     - 99.8% of lines, 99.8% of branches
     - 99.8% of lines, 99.8% of branches
   * - mutants, all logic (bar 26 of 30)
     - 29 of 30
     - 30 of 30
   * - mutants, control (bar 14 of 20)
     - 19 of 20
     - 18 of 20

The only line and branch not reached are the default arm of the BIST controller's state case, which
no input reaches.

Two mutants that survived the first draw are now caught. A start counted as taken during reset
fails the ``resets`` run, which checks that a start pending as ``core_rst_n`` falls keeps its
context, and an idle start context that follows another processor's write-buffer slot fails the
``dealing`` run. Three survive:

* ``store_write_buffer``, the read-hold compare of one slot and processor. It needs a directed case
  with a single waiting header in that slot while egress reads hold its processor.
* ``store_start_queue``, the enable of entry 7. It only matters for pushes into consecutive entries
  in consecutive cycles, which one processor can't make, so it appears to change no port.
* ``march_engine``, the last-address test of one element. The engine skips one read and finishes a
  cycle early, which no fail bit or run length shows with fault-free memory models.

The equivalence of the last two is an argument, not a proof: the mutant analysis did not settle
them on the whole design.

``make ci`` was run in a clean clone of commit 39f95bb with an empty HOME and passed in about 40
minutes: the bench and mutant step of both levels 12 minutes, the partition's flow through global
placement with its floorplan check 18 minutes, and the early constraint runs with the top's
synthesis 10 minutes.
