Bench run time
==============

The first full bench took 58 s for its twelve runs (signoff notes the runs
over 40 s make gate simulation and mutants slow). A profile of the Verilator
build showed the time spread over the trigger evaluation of the gated clocks:
the eight tiles carry 63 to 71 clock gates each. A model of the clock gate
with a flop in place of the latch ran at the same speed, so the latch model is
not the cause.

The second pass measured the throughput figure in steady state (from the
first tree's status beat to the last tree's), merged the stall and random runs
into one traffic run and shortened the small-tree streams to the lengths at
which the model's figure is stable. The bench then took 44 s for eleven runs,
with every run passing on the RTL at 48 register-file entries.

Still over the aim of 40 s: the workload alone (two 256-leaf trees) takes
about 18 s. A one-leaf tree later took the place of the first 256-leaf tree,
which brought the runs under the aim (see Bench window and gate-level
start).
