Planted-bug check
=================

We check the checks by planting faults in copies of the design and its settings and
requiring that the test which owns each fault fails. ``make plant-check`` runs in CI. It
reads the table ``tests/planted/faults.json``, makes a copy of the repository for every
active row, applies the row's fault to one line, builds the row's test and runs it. A row
passes only when its test fails on the copy while the same test passes on an unfaulted copy.
The working tree is never touched.

Drawing faults
--------------

Faults are drawn by ``scripts/plant/draw.py`` (``make plant-draw``), never written by
hand. The script takes a file at random from the eligible files of the requested kinds,
then a line among those on which an operator applies, then an operator and the place on
the line. The seed is recorded in every row, with the commit, the line number and a hash of
the file as drawn.

=============  ===========================================  ==================================
Kind           Eligible files                               Check
=============  ===========================================  ==================================
rtl            every ``rtl/`` file that a ``unit-*`` test   the unit test with the fewest
               builds (found from ``make -n``)              RTL files among those that build it
model          ``model/src/*.cpp``, ``model/include/wtu``   ``model-test``
constraints    ``constraints/wicket_tu.lpf``,               ``image-pack`` for clock lines,
               ``scripts/pinplan/wicket_tu.pins``           ``pinplan-check`` for the others
flow           ``flow/pnr.sh``, ``flow/seed``               ``image-pack``
=============  ===========================================  ==================================

The operators are a fixed list per kind.

=============  ======================================================================
Kind           Operators
=============  ======================================================================
rtl            invert an ``if`` condition, swap a comparison (``==`` and ``!=``, ``<``
               and ``<=``, ``>`` and ``>=``), move a constant by one, negate an operand,
               replace an operand with zero, drop a term of a reset branch, swap two
               neighbours of a concatenation
model          the first five of the RTL operators, on C++
constraints    lower a frequency by a tenth, move a pin to the nearest unused ball of
               the same bank and pad letter, change an I/O standard, drop a line
flow           change the seed, lower a clock target of the timing check by a tenth,
               drop a clock target
=============  ======================================================================

Lines in comments, assertions, messages and ``ifdef`` regions are never drawn. A fault in
the pin plan is followed by ``make pinplan`` in the copy, as a real edit would be, so that
it must be caught by the plan's rules or by a later check and not by the generated files
being stale. A hand edit of the LPF is caught as stale by ``pinplan-check``.

Table rules
-----------

Each row holds the fault's file, an anchor (the exact line and the two nearest non-blank
lines on each side, nearest first), the span that the operator rewrites with its original
and replacement text, the full replacement line, the check, the goals that build the
check's inputs and a status.

* A row is committed before it is run. The run holds back any active row that differs
  from the version at ``HEAD`` and fails.
* Later draws only add rows. The run compares the table with every committed version and
  fails if a row is gone or its id, kind, draw record or operator has changed.
* A row is retired only if it does not build or its logic is deleted, and the reason must
  say which. A fault shown to be equivalent stays in the table with the argument as its
  reason, and a new row is drawn.
* The check needs at least three active rows, one of them in constraints or flow settings.

When a line moves or is lightly rewritten, the fault follows it. The run looks for the
exact line first and breaks ties with the context. Failing that, it scores every line with
``difflib`` (three quarters the line, one quarter the context) and takes the best only if
the line scores at least 0.7, the total at least 0.75, and no other line comes within 0.05.
The operator is then applied again to the tokens that correspond to the drawn span, so a
renamed signal or a changed constant still takes the same fault. A file that has gone is
searched for in the other files of its type. If the line cannot be found the row fails as
"cannot locate", and if the operator no longer fits it fails as "cannot apply". Neither is
a skip. The owner then updates the row's file and anchor or retires the row as logic
deleted.

Running
-------

``scripts/plant/run.py`` copies the tracked and unignored files into
``build/plant/run/<id>/tree`` and builds into ``build/plant/run/<id>/build``. Each distinct
check also runs once on an unfaulted copy, so that a failure can be put down to the fault.
Up to three copies run at a time. The run prints one line per row (caught, NOT CAUGHT,
cannot locate, cannot apply, does not build, timed out) and ends with ``N passed, N
failed``. It exits non-zero unless every active row is caught.

Before the run, ``scripts/plant/selftest.py`` checks the operators, the locator and the
table rules, and runs the whole check on a small repository in
``build/plant/selftest``. There one fault is caught, one is missed, one cannot be located
and one is not committed, and the run must report exactly these and fail.

We also showed the check failing on the design itself, with a table under
``build/plant/demo`` that is not committed. It held a copy of P003, the seed change of
``flow/seed`` assigned to ``pinplan-check`` (which never reads the seed) and a row whose
file and line do not exist. Run with ``--uncommitted``, it printed ``P101 caught``,
``P102 NOT CAUGHT`` and ``P103 cannot locate``, then ``1 passed, 2 failed``, and exited 1.
Without ``--uncommitted`` none of the rows ran and it also exited 1.

Current table
-------------

The table below was drawn and saved before its first run. Two runs in the working tree
used ``--uncommitted`` because the table was not committed there yet. A third ran through
``make plant-check`` in a clone in which the table was committed. All three gave the same
results.

=====  ============================  ==================  ==============  ============  ======
Id     Line                          Operator            Check           Result        Time
=====  ============================  ==================  ==============  ============  ======
P001   change_detector.sv, reset of  invert_condition    unit-coder      caught        43 s
       ``out_valid``
P002   port_admission.sv,            zero_signal         unit-coder      caught        47 s
       ``visit_last <= k == 5'd31``
P003   rx_lane.sv, ``if              invert_condition    unit-rx         caught        29 s
       (search_clear)``
P004   pnr.sh, ``--clock             drop_constraint     image-pack      NOT CAUGHT    24 s
       rx0_clk=150``
=====  ============================  ==================  ==============  ============  ======

The four rows and three unfaulted runs took 91 s to 96 s with three at a time, over
three runs. Between two of them the owner of ``port_admission.sv`` added lines above
P002's line, which the run then found twelve lines lower by its exact text and context.

P004 is a real miss. ``scripts/nextpnr_report.py`` fails when a clock named with
``--clock`` is missing from the report, but not when a reported clock has no ``--clock``
target, so the timing check loses its guard on that clock's constraint without notice.
The fault is not equivalent. With the line dropped and ``rx0_clk`` eased to 100 MHz in the
LPF, ``image-pack`` passed, while with the line in place the same LPF failed with
``rx0_clk is constrained to 100.00 MHz, expected 150.00 MHz``. The row stays active, so
``plant-check`` fails until the timing check treats a reported clock without a target
as an error.
