CI time
=======

``make ci`` runs the flow at full size through the ECO stage and its checks
at twelve threads, and beside it the sign-off's function checks (lock,
design, bench, coverage and mutants).
CI aims at 30 minutes and has taken up to about 40.

Before the change
-----------------

The one CI run with a whole log, of commit ``dfbbc9f`` in a clean clone,
ran ``.ci/run`` (``make ci THREADS=12 FUNCTION_THREADS=6``) and passed in
25 min 48 s::

   7859.07user 161.17system 25:47.67elapsed 518%CPU

Its log prints no step times.
The flow's times below come from the dates of the files that each stage
writes in its build folder, and the function checks' from the seconds that
the sign-off run prints and the dates of its logs.
The flow was done after 14 min 53 s, and the function checks ran on for
another 10 min 53 s, so they were the long pole.

Inside the one sign-off run the mutation check took its bench model up
only when the bench check's model was built, 8 min 22 s after the start.
Each of the three bench models (bench, coverage and mutants) takes about
eight minutes to compile, almost all of it in one compilation unit of the
testbench (``Vbench_fctx_tb__1.o``, 7.7 MB), which one core builds whatever
the job count.
The mutation check's compile and its runs therefore came one after the
other, behind the bench's compile.

=========================  ===========  =============================================
Step                       Time         Source of the figure
=========================  ===========  =============================================
place                      51 s         dates of ``synth.log``, ``place.log``
early                      217 s        ``constrained ... 215 s`` in the log
check-floorplan            60 s         dates of ``check/*.log``
check-cases                171 s        dates of ``cases/*.log``
route                      372 s        dates of ``cts.log`` to ``check/routed.log``
route-cases                under 1 s    dates of ``cases/route_*.log``
equiv                      21 s         ``EQUIV equiv exit 0 after 19 s``
flow in all                14 min 53 s  first and last date above
design and bench           550 s        ``PASS bench ... 550 s``
bench model compile        483 s        dates in ``ci-function/bench``
coverage                   562 s        ``PASS coverage ... 562 s``
mutants                    1543 s       ``PASS mutants ... 1543 s``
mutant model compile       505 s        dates in ``mutants/bench0``, from 8 min 55 s
mutant runs                505 s        dates in ``mutants/runs``
function checks in all     25 min 46 s  date of ``ci-function.status``
``make ci``                25 min 48 s  the time line above
=========================  ===========  =============================================

Place is synthesis 20 s, floorplan 3 s and placement 28 s, and route is the
clock tree 196 s, routing 122 s, the ECO stage 17 s and the routed checks
37 s.
The bench, coverage and mutants times are counted from the start of the
sign-off run.

Change
------

The mutation check is now a sign-off run of its own
(``signoff run signoff/fctx.toml --only mutants``), started at once beside
the run of the lock, design, bench and coverage checks, so its model
compiles from the start, at the same time as the other two.
Nothing is dropped, and the flow keeps its twelve threads and its order.
A short trial of ``--only mutants`` on its own wrote its mutants 21 s after
the start and began to compile its model after 45 s, so that run does not
wait for a bench check.

The threads are shared by what each run does after its compile.
The mutant runs took 505 s on six threads, and the bench and coverage runs
324 s of simulation in all, so the mutation check keeps six threads
(``MUTANT_THREADS``) and the bench and coverage run gets two
(``FUNCTION_THREADS``).
``make ci`` now prints the time of every step and of both sign-off runs.

After the change
----------------

The two function runs of the change were made once, from a clean clone of
the tree with the directed bench cases (twelve runs with several cases
each), with an empty HOME and the thread counts of ``.ci/run``, by
``make ci-function`` and ``make ci-mutants`` side by side.
The flow was not run with them.
The machine was not free: the whole release run of the same design
(``signoff run --release -j 4``) ran beside them for the whole time, so the
figures are upper bounds, not the CI's time.

=====================  =============  ==============================
Part                   Before         After, beside the release run
=====================  =============  ==============================
flow                   14 min 53 s    not run
mutation check         in the run     39 min 51 s, 26 of 30 and 18
                       below          of 20 caught
lock, design, bench    25 min 46 s    64 min 45 s
and coverage           (all five)
``make ci``            25 min 48 s    not run
=====================  =============  ==============================

The two runs printed::

   PASS  mutants      2 of 2 items passed, 2389 s
   PASS  coverage     3 of 3 items passed, 3880 s
   PASS  bench        17 of 17 items passed, 3883 s

Generating the bench model took 33 minutes before its C++ compile began, and
the bench and coverage compiles then ran side by side on the one large
compilation unit of the testbench, which has grown with the directed cases.
So the change is not shown to shorten CI.
The CI run of the commit that lands this record gives the time on a machine
without other work, and the long pole is likely to stay the testbench's
compilation unit, which one core builds whatever the thread count.

Not checked
-----------

No whole CI run with the change was made here, so its time is known only
from the CI of the landing commit.
The CI run that took about 40 minutes left no log, so its step times are
unknown.
The testbench's one large compilation unit sets the eight minutes of every
bench model compile, and it is left as it is.

Bench model compile
-------------------

The simulator of the sign-off had inlined every bench case into the one
recursive dispatch task, a single coroutine of about 168,000 lines of C++,
and its compiler took over an hour on each bench model of the bench with the
cases of the RTL repairs (run record *RTL repairs of release 1.1 and
route-0692-ak*).
Since ``812b0ec`` each case runs in a forked process of its own, and the
bench model with the sign-off's flags compiled in 2 min 55 s at two jobs,
with the same results in all twelve runs.
The CI time after this change is known only from the CI of the commit that
lands it.

