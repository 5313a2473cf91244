The kit's whole DRC deck
========================

The whole run keeps the kit's extra rules off, as sign-off does at a
release of over 10,000 cells, and had never run the density rules. Both
run in a deck run of their own, ``make decks``, which is
``signoff run signoff/rcp_decks.toml -j 4 --only drc --out
build/signoff/decks`` on the finished layout. Sign-off first holds the GDS
to the database and writes the checked GDS, then runs the deck in shards,
each in a KLayout process of one thread: six shards of extra rules, the
density rules, and the main rules in tiles.

Run on rtl-20
-------------

The deck run on the layout of run rtl-20 started at 04:06 and wrote the
checked GDS by 04:26. Four shards then ran at a time. The memory of the
run's processes, summed every 15 s, reached 43.7 GB by 06:12, the largest
process 11.9 GB (the first extra shard), on a machine of 47 GB. The table
gives the state at 06:12; the run was stopped there, before it ended.

==============  ==============================  ==============  ==========
Shard           Rules                           Markers         Time
==============  ==============================  ==============  ==========
extra 1         LU.a (latch-up tie distance)    0               1,507 s
density         density of every layer          see below       5,588 s
extra 2         LU.d                            0               4,289 s
extra 0, 4      other extra rules               running after   over
                                                106 minutes     6,300 s
extra 3, 5      other extra rules               running         
main rules      the kit's deck, in tiles        not started
==============  ==============================  ==============  ==========

The density rules of rtl-20, as the deck reported them:

=============  ============================================  ==============
Rule           Kit's text                                    rtl-20
=============  ============================================  ==============
M1.j           global Metal1 density at least 35%            31.07%
M2.j           global Metal2 density at least 35%            22.44%
M3.j           global Metal3 density at least 35%            26.80%
M4.j           global Metal4 density at least 35%            29.10%
M5.j           global Metal5 density at least 35%            32.58%
TM2.c          global TopMetal2 density at least 25%         0.00%
M2Fil.h        Metal2 and fill in any 800 x 800 um window    48 windows
               at least 25%                                  under 25%
M3Fil.h        the same for Metal3                           28 windows
M4Fil.h        the same for Metal4                           12 windows
M5Fil.h        the same for Metal5                           2 windows
=============  ============================================  ==============

Every other density rule passed, Activ's global density among them. The
global rules take the whole chip's area, which only the chip can judge:
these figures are the block's own over its 12.2 mm2, and the chip adds its
metal and fill around it. TopMetal2 is left to the chip on purpose, since
the chip's supply taps cross the block on it. The window rules are local:
the block can meet them with more fill on Metal2 to Metal5, which the flow
draws with the platform's fill rules.

Trial on rtl-19
---------------

A first deck run on the rebuilt layout of rtl-19 ran beside two sign-off
timing runs and the flow. The machine ran out of memory: the kernel
killed two KLayout shards, which sign-off started again, and after 76
minutes the run itself. Two extra shards had finished, both without a
marker (extra 1 and extra 5). The density rules had reached the Metal3
window rule when the run stopped, and had reported:

=============  ===========================================  =============
Rule           Kit's text                                   rtl-19
=============  ===========================================  =============
AFil.g         global Activ density at least 35%            34.99%
M1.j           global Metal1 density at least 35%           30.97%
M2.j           global Metal2 density at least 35%           22.30%
M3.j           global Metal3 density at least 35%           26.62%
M4.j           global Metal4 density at least 35%           29.16%
M5.j           global Metal5 density at least 35%           32.73%
M2Fil.h        Metal2 and fill in any 800 x 800 um window   50 windows
               at least 25%                                 under 25%
M3Fil.h        the same for Metal3                          20 windows
                                                            under 25%
=============  ===========================================  =============


Not done
--------

- The whole deck has not finished on any layout. A shard of extra rules
  takes 25 to over 105 minutes on one thread, and with four at a time the
  run needs well over three hours, more than the rest of a working session
  after the flow. It is to be started alone, early in a session, and
  nothing else fits beside it in memory.
- No marker of the extra rules has been fixed, because none of the
  finished shards found one. The density window rules fail on rtl-20 and
  are not fixed: more fill on Metal2 to Metal5 is a change of the fill
  stage for the next layout.
- The layout of rtl-21, which the flow of this commit builds, differs
  from rtl-20 in the closing stage only, and has not been run through the
  deck.
