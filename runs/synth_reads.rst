First synthesis at two READS settings
=====================================

The first synthesis of the complete RTL (commit 494c646, with the working
tree of that hour) was run at both ends of the allowed range of outstanding
reads, at the slow corner with registers kept by name and in their own
polarity. The counts are the synthesis report's instance counts, macros
included.

.. list-table::
   :header-rows: 1

   * - READS
     - Instances
     - Flip-flops
     - Inverters
     - Clock gates
     - Cell area (um2)
     - Macro area (um2)
     - Estimated slack (ps)
   * - 64
     - 79,584
     - 25,219
     - 14,971
     - 159
     - 12,876
     - 48,591
     - -76
   * - 48
     - 70,903
     - 22,638
     - 14,851
     - 127
     - 11,379
     - 48,591
     - -85

Both settings are well above the planned 48,000 instances, so READS is set to
48, the setting nearest the plan. The specification's limit allows 96,000
and sign-off's size check 1.5 times that, so the count passes, but it is not
the planned size.

Where the count goes
--------------------

At READS = 64 the flip-flops sit in the per-read table (9,600: the claim and
landed bitmaps and the per-read fields), the drain (6,513: the output
register and seven FIFO entries of 545 bits, and the four active slots), the
placement delay line and write staging (3,911) and admission (2,468, of which
1,024 are the QP slot busy bits). That is about 4,000 more than the plan's
table, mostly in the drain, whose FIFO grew from six to eight beats to cover
its six-cycle loop.

About 15,000 instances are inverters. ASAP7's scan-compatible flip-flop
(DFFHQN, whose scan twin is SDFH) has only an inverted output, and the
registers keep their own polarity so that equivalence and sign-off can pair
them by name. Each register output that feeds logic which can't absorb the
inversion, as in the 512-bit delay line and FIFO stages, then needs an
inverter. Letting registers hold their complement would remove most of them
but breaks the pairing. We keep the polarity for now and record the cost
here.

Not checked
-----------

The slack figures are synthesis estimates without placement. The count at
READS = 48 after the later RTL changes (the leg buses kept as their own nets)
is 71,767.
