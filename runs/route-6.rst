=======
route-6
=======

Route-6 takes route-5's global route (commit 7bcc4b0 flow up to global routing, FILTER_TAPS 16)
through detailed routing again, with the router's bound raised from six to 30 optimization
iterations and without the flow's antenna rounds after detailed routing. Route-5 had stopped at
six iterations because the first three took over half an hour, but its fifth and sixth took only
4 and 3 minutes and each removed a quarter of what was left. It ran at 12 threads.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - minutes
   * - 0 / 1 / 2
     - 147,217 / 109,442 / 103,663
     - 11 / 11 / 11
   * - 3 / 4 / 5 / 6
     - 33,722 / 14,765 / 9,413 / 7,099
     - 16 / 6 / 5 / 3
   * - 7 / 8 / 9 / 10
     - 5,530 / 4,388 / 3,405 / 1,615
     - 4 / 8 / 14 / 14
   * - 11 / 12 / 13 / 14
     - 964 / 828 / 637 / 563
     - 12 / 10 / 10 / 9
   * - 15 / 16 / 17 / 18
     - 551 / 517 / 579 / 338
     - 11 / 11 / 4 / 10
   * - 19 / 20 / 21 / 22
     - 216 / 144 / 134 / 116
     - 9 / 12 / 15 / 10

From the ninth iteration on, the router kept only 1.2 to 2.5 of its 12 threads busy (cpu time over
elapsed time), as the work narrowed to the few regions that still held violations.
At iteration 22 all that was left was on met1 and met2::

    Viol/Layer        met1   met2
    Metal Spacing       31      2
    Short               81      2

What follows
------------

- The channel routes to within about a hundred violations without any change of placement. The
  router needs about ten minutes an iteration there from the ninth on, so a run to GDS takes
  about five hours at 12 threads, most of it in the tail.
- Route-7's placement (routability-driven, met1 at 0.3 for the global router) takes a sixth of
  the cells out of the channel's west mouth and a sixth of the wire off met1, which should shorten
  the tail.
