Lost-batch fault of the scheduler
=================================

Release 1.0 (``8cba3a5``) holds a fault in ``job_scheduler``. Main mends it in
two commits. This record gives the two cases, the bench segments that test
them and what the scheduler before each mend gave on them. The figures come
from the bench runs named in each commit's message.

First case: a beat taken as a part-full batch launches
------------------------------------------------------

A beat taken in the cycle in which a part-full batch launched could restart
the scan. The scan cleared the batch's tile assignment before its loads were
read. The batch's nodes were then counted done, and their digest rows were
read out unwritten with status OK.

- Mend (``1ca6e21``): no rescan at the launch edge. An assertion holds the
  scan still from the launch to the last load read.
- Test (``aae1d9d``): fifteen segments of the errors run, each from its own
  reset. Each takes a beat at a set edge across a part-full batch's launch:
  the next leaf of a one-leaf and of a three-leaf held batch, and a new tree's
  header in the cycle in which the root batch launches. Each is swept from two
  cycles before the launch cycle to two after, and every digest and status
  beat is checked against the model.
- On the RTL before the mend (``64188aa``) the errors run fails in segment 7,
  the held one-leaf batch at the launch cycle: beat 1, the first digest, is an
  unwritten row. With the mend, all twelve runs pass at 715 cycles per
  permutation.

Second case: a closing header in the cycle of a rescan
------------------------------------------------------

A header that closed the open tree in the cycle of a rescan let a held batch
launch while the restarted scan cleared its tiles and takes. A whole batch
then ran with no nodes, and the held root left a batch later. Every value was
right.

- Mend (``8412488``): no launch is decided in a cycle that starts a scan, and
  the assertion also covers the deciding cycle.
- Test (``8412488``): ten more segments of the errors run. Each sweeps a
  closing header across the held root batch's two scans, two edges either
  side. The header is one of type 5, a tree of k = 9, a constant packet, and
  types 2 and 7. A deadline in the bench holds the first tree's root to 5,588
  cycles after the header: 4 edges for the close to reach the job table, two
  scans of 21 cycles, a batch of 5,535 cycles and 7 edges for the root row to
  be read. The 77 edges of the held leaf batch's launch and the 7 edges of the
  root read are measured, not derived.
- On the scheduler before the mend, the errors run fails in segment 18: the
  root leaves 11,082 cycles after the header. With the mend, all 15 bench
  items pass at 715 cycles per permutation, and the errors run takes 451,007
  cycles.

What the segments show besides
------------------------------

With the closing header taken as a scan completes, the held batch starts on
that scan, one that began before the close reached the job table. In the
sweep this is the header one edge before the leaf batch ends, and the same
edge one scan later. The
Specification, Scheduler, gives this as the one exception to its scan rule.
Every beat is right, and the root only leaves earlier. The segments sweep
only two edges either side of each point.
