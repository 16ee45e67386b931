Coefficient store environment proof
===================================

The store proof (``store_check``) assumes two things of the coefficient
store's inputs: no update or apply starts while the store is busy, and an
update and an apply never start at the same edge. Until this run they were
read from the RTL and not proved. The proof ``store_environment`` now asserts
both at the store's own pins (``update_start``, ``apply`` and ``busy`` of
``u_adapt.u_store``) on the composition that drives them.

Composition
-----------

``feq_adapt`` (history, gradient and store) and ``feq_core_regs`` are
connected as in ``feq_top``, on one clock and one reset, which is the core
reset of both blocks in the top. Every other input is free at every core
edge: the request fields and the fabric reset as synchronized into the core
domain, the error port, P0 and ``scan_en``. Because the request fields are
free at every edge, the result holds at any ratio of the two clocks. The
power-up state is free, the reset is asserted at the first edge and is free
after it, and both properties are asserted at every later edge, reset edges
included.

Two parts of the design are left free, and neither is cut out of the logic
that decides a start:

.. list-table::
   :header-rows: 1

   * - Free part
     - How
     - Reaches the starts through
   * - SRAM read data
     - the macro is an empty cell, its outputs a cut point
     - the tag check (row tag and slot against the held error)
   * - registers behind a clock gate
     - cut to a free value at every edge (``cutpoint`` in the script)
     - the tag check (held error tag and slot), and in release 1.1 the
       coefficient clip that the guard's trip reads

A free value can take every value the design gives it, so every run of the
design is a run of the model and a proof of the model holds for the design.
The converse does not hold, so a counterexample could be spurious, but none
came up. On the release RTL the cut takes three registers (the held error tag
and slot and the history's capture register), since the datapath drives
nothing that the properties read. On the patched RTL the trip reads the
coefficient clip, so the cut also takes the gradient's operands, products and
accumulator banks and the store's coefficients and operand stage (121
register cells in all, each a whole vector).

Argument
--------

An apply is a CTRL write taken by the core end, which needs ``access_hold``
at 0, that is ``busy`` and ``decision_due`` both 0. An update starts only at
a decision edge, where ``decision_due`` is 1, so the two never meet, and an
apply never meets ``busy``. While an update's sequence is busy, ``stale`` is
1 and no error is accepted. While an apply's sequence is busy, freeze is 1
(release 1.0: the apply wrote it; release 1.1: freeze in force, through CTRL
bit 0 or through the trip with the release bit clear), and no access can
change it until the sequence ends. PDR finds the invariant on its own within
10 frames.

Runs
----

Both runs were made on the files of commit fd63e86, at one thread a task.

* ``make check-formal check-formal-bad FORMAL_OUT=build/formal_assume``
  (release RTL), 75 s for all 14 tasks, ``check-formal: PASS`` and
  ``check-formal-bad: PASS``.
* ``make GUARD_BUILD=build/eco/guard2 check-formal-guard check-formal-guard-bad``
  (release 1.1 copy, with ``eco/guard/formal.patch`` applied without fuzz),
  111 s, ``check-formal-guard: PASS`` and ``check-formal-guard-bad: PASS``.

.. list-table::
   :header-rows: 1

   * - Task
     - Release RTL
     - Release 1.1 RTL
   * - proof (abc pdr, no bound)
     - PASS in 1 s, outputs proved in frames 1 and 10
     - PASS in 3 s, outputs proved in frames 1 and 8
   * - reach (smtbmc yices, depth 80)
     - 5 of 5 covers reached, steps 5 to 62, 23 s
     - 6 of 6 covers reached, steps 5 to 63, 52 s
   * - bad (``FREEZE_NOT_CONNECTED``)
     - FAIL with a counterexample at step 20, 2 s
     - FAIL with a counterexample at step 9, 3 s

The reach covers are an error that passes the tag check during an update's
sequence (dropped as stale) and during an apply's (dropped as frozen), a
captured request held off while busy, and an update or an apply at the first
edge after an update's commit. The patched copy adds an error dropped during
an apply that was taken with freeze at 0 and the trip holding freeze in force.
The sixth cover is listed only in ``store_environment_reach/PASS``, because
sby prints five traces in its summary. The lines of the patched proof and bad
runs:

.. code-block:: text

   engine_0: Proved output 1 in frame 1.
   engine_0: Proved output 0 in frame 8.
   summary: engine_0 (abc pdr) returned PASS
   DONE (PASS, rc=0)
   summary:   failed assertion store_environment._witness_.check_2448 at store_environment.sv:176.7-176.67 step 9
   DONE (FAIL, rc=2)

The bad task feeds 0 to the adaptation block's freeze input in place of the
core end's freeze. An error accepted during an apply's sequence then starts
an update while busy, and the first assertion fails. Three more mutants were
run once by hand on the release RTL and not kept, each failing the proof:
``accept`` without ``~stale`` (step 12), ``access_hold`` without ``busy``
(step 7), and ``access_hold`` without ``decision_due`` (step 10, the second
assertion).

Limits
------

* Not proved at the power-up edge, where the state is free. The store check
  holds its reset low there, which resets the store whatever its inputs, so
  the assumption at that edge constrains nothing the store check asserts.
* RTL only. Scan chains are inserted in synthesis, so shift mode with
  ``scan_en`` at 1 is outside this proof, as it is outside the store check.
  The sign-off mutant 92 path that reaches a coefficient with ``scan_en`` at 1
  stays open.
* The reach covers show reachability in the model. The trip in the patched
  copy's sixth cover comes from a free coefficient clip, not from datapath
  values traced through the gradient.
* The step of the bad task's counterexample varies between runs of the same
  model (18, 20 and 21 steps on one AIG, whose checksum was the same in each),
  while the FAIL does not. The proof's result and frame count were the same in
  three repeats.
* The store check's comment and the README's list of open weaknesses still
  describe the assumption as read from the RTL and not proved. They were not
  edited in this run, and ``make signoff`` was not run.
