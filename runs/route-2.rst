route-2 and place-5: the lane without M6
========================================

With the lane's signals held to M5 (route-1), the lane routed globally with no overflow (M3 at 57.6%), but
the detailed router did not converge::

    [INFO DRT-0199]   Number of violations = 27995.
    [INFO DRT-0199]   Number of violations = 15084.
    [INFO DRT-0199]   Number of violations = 15406.

Most were eolKeepOut, spacing and shorts on M2 and M4, the layers of the register files' pins and of the
cells' pins. Each bank macro brings about 150 pins into a 6 um channel with its hold buffers.

Widening the bank channels to 12 um (place-5) made the global route worse, not better: 187 overflows, with M3
at 65.6% and M2 at 54.5%, because the banks moved away from the PE array into the core.

The lane now routes on M6 again except over the 35 um next to the spine, which its abstract leaves open to
the top's crossings, as the plan's track table intends (long bundles on M7 over the inner 35 um of each lane
column). The bank channels stay at 6 um.
