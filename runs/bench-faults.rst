Bench faults and the one-lane bench
===================================

These runs decide whether the bench catches two one-line faults, and whether the design
passes the bench at LANES = 1. The RTL is that of 639c88a, which no later commit changes.
The bench is that of e4123b2, and the targets are those of 3e8f08f. The tools' own lines
are in runs/bench-faults/excerpts.txt.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - one-lane bench
     - ``make one-lane-test`` at 3e8f08f
     - 12 of 12 runs pass with ``+lanes=1``. Both workload strips alone take 1,024 cycles
       a row against the one-lane budget of 1,040.
   * - ``take_pre`` fault
     - ``make bench-fault-take`` at 3e8f08f
     - ``take_pre`` of dbe_ctrl raised by any valid slot. The run ``test=last_strip,row_budget``
       fails, since the decompose strip alone takes 1,024 cycles in a flush row against 528.
       The other 11 runs pass.
   * - token reset fault
     - ``make bench-fault-token`` at 3e8f08f
     - The one-lane token register of dbe_boost without its reset, at LANES = 1. The run
       ``test=resets`` fails, since output 0 sends a beat after a core reset 21 ``clk``
       cycles after a take of input 0. The other 11 runs pass.
   * - gate level, synthesized netlist
     - ``signoff run signoff/dbe.toml --only gatesim`` at e4123b2, after ``make synth``
     - Each of the 12 runs passes on the synthesized netlist from three random starts and
       from all ones. The item ends in error, since this machine holds no final database.
   * - CI
     - ``.ci/run`` from a clean clone with an empty HOME
     - Passed at e4123b2 in 13 min 14 s and at c56b1a5 in 14 min 8 s. Sign-off's bench
       passed 12 of 12 runs and its mutants item caught 29 of 30, 20 of 20 in control logic.

What was not run
----------------

No full sign-off ran the bench of e4123b2, and no gate-level run used a final netlist. Each
fault was built at one lane count only. The one-lane design was not synthesized.
