003 Resets at minimum length: a second reset during initialization
==================================================================

The first bench runs against the design (commit feadb6d) passed eight of ten
runs. Two failed.

``test=reset_core`` showed ``col_valid`` at 0xff and ``wake_valid`` high at
the third core edge after ``rst_core_n`` fell, one cycle after the
synchronized reset had asserted and ``src_ready`` had fallen. The collector
and wakeup outputs now take the synchronized reset as ``src_ready`` does
(commit 80c8b29).

``test=reset_min +seed=1`` delivered slice 5 of slots 14 and 15 twice at
collector 5. Lane 5 took a transmit reset at 2367.7 ns and a receive reset at
2407.2 ns, inside the initialization that the first one started. A trace of
the lane showed the cause:

::

    2421193 near INIT sent P 170 start 33 ack 1 up 1     near up
    2426839 near rx reset: FLUSH again (until 2440954)
    2436917 near rx INIT P 33 cnt 170 ack 1 up 1 A 170 R 170 discard 1   clears discard
    2437858 near rx flit A 170 R 170 discard 0 accepted 0   far flits 170 to 174 dropped
    2442563 near rx flit A 170 R 170 discard 0 accepted 1   far flit 175 taken as 170

The receive capture acted on an INIT with ``up`` set while its skid write
side was still flushed, cleared the discard flag, and then dropped flits
without stepping ``R``. Two changes closed it: INIT words that arrive while
the link control is flushing are ignored (commit 80c8b29), and ``A``, ``R``
and the discard flag are held at ``P`` for the whole flush (commit 64ac6a0).
The specification's "Link initialization" gained the rule.

================================ ============= ============
Runs                             Before        After
================================ ============= ============
bench, ten runs                  8 pass        10 pass
``reset_min``, seeds 2 to 6      all fail      all pass
``reset_min``, seeds 7 to 24     not run       all pass
================================ ============= ============
