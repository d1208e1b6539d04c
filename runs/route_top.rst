Global routing of the top
=========================

The top is placed and routed against early views of the partitions (their
abstracts after global routing, which have the final pins and outline) so
that its scripts are settled before the partitions' final views exist.
Every figure here comes from such a run and is an estimate.

Overflow
--------

The first global route of the top overflowed by 79,395, inside slices 1 and
2 and the redirect. Its causes, in the order found:

===========================================================  ==============
Change                                                       Overflow after
===========================================================  ==============
none (first run)                                             79,395
redirect's lanes to slices 1 and 2 placed under the slice     12,814
pins (before, 40 to 60 um apart along an 8 um channel)
south strip 6.48 to 11.88 um, channel 8.1 to 9.72 um          6,979
M8 in the global router's range with no capacity              3,397
P registers of slices 1 and 2 in the channel                  (see below)
ring node, crossing, configuration bus and sequencer moved    2,545
to the southwest region
layer adjustment 0.25 to 0.15 on M2 to M7                     1,503 (5 rounds)
===========================================================  ==============

The largest single cause was a property of the global router: it blocks
the top routing layer over a macro whose lower layers are all obstructed,
so with M7 as the top layer no signal could cross a partition, and M7
carried 0.3% of the demand. Given M8 with no capacity, M7 counts as a
layer between others, and it carried 2.5%:

::

    before  M7   371009   756    0.20%   0 / 0 / 0      Total 3414291  463130  6979
    after   M7   662444   16385  2.47%   1 / 1 / 60     Total 3705656  487185  3397

The second was pin alignment. The four slices share one set of pin
positions, so the redirect now places the pins of the lanes of slices 1
and 2 under the slice's own, from the slice's placed pins and the top's
outline, and those lanes cross the channel straight on M5.

Where the placer was left free, it gathered the ring node, the
configuration crossing and bus and the sequencer in the channel under the
gap between slices 1 and 2, next to the clock tap, and their wiring spilled
into M6 around it. Those modules are now moved to the southwest region,
next to the ring ports and the configuration pins of the redirect and
slice 0, after global placement. Small placement regions made the global
placer diverge (GPL-0304), so the cells are laid out in rows and legalized.

Clock trunk
-----------

With a trunk buffer every 50 um, the slice pins saw 339 ps; each stage on
the double-width wires costs about 35 ps of buffer delay. With one every
100 um they see 302 to 304 ps, and the top's registers are brought to the
partitions' mean register arrival (pin plus 270 ps), 582 ps. That leaves
little of the 595 ps flat insertion limit, which is checked on the final
layout.
