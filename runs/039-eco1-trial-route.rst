Run 039: trial route of an ECO on release 1.1's routed partition
===============================================================

Before ECO 1's patch was built, the route that holds every other net was tried on a copy of
release 1.1's routed partition (run 038's ``6_final.odb`` and DEF) with a trial edit of the
same kind, ``tests/cases/eco_trial_edit.tcl``. In ``u_depth_filter/u_compare`` it adds two
``OR4x1`` over ``stage_texel[30:23]``, a ``NOR2x1`` and an ``AND2x2`` with
``stage_reference[30]``, moves the one load of ``_161_`` to the new output and removes the
``OR5`` and ``OR4`` that then drive nothing. The new cells lie 0.26 to 0.66 um from their
targets and no other cell moves. Fourteen nets are listed for the route.

A plain incremental detailed route of the whole database, for comparison, stopped as the one
of run 024 did, on a pin that the edit never touched, after 3 min 57 s and 11.2 GB::

    [ERROR DRT-1231] Pin u_depth_filter/stage_reference\[21\]$_DFF_P_/SE does not have access point

Held-net route
--------------

``flow/scripts/eco_route.tcl`` writes the patched DEF and reads it into a scratch session
(read from the database instead, ``pin_access`` crashed with signal 11 in
``dbITerm::setAccessPoint``). Every other routed net is made special there, its wires, vias
and the router's patches as fixed special wiring. The listed nets are routed, checked to
reach every pin, and spliced back into the patched database, whose DEF must then equal the
patched DEF outside those nets byte for byte. Seven runs of the stage were needed:

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - attempt
     - what was held or changed
     - result
   * - 1
     - 14 nets, 64 router iterations
     - one short left after 10 min 40 s, 5.0 GB; the stage fails
   * - 2
     - ``stage_reference[19]``, which the router named, added to the list
     - clean in 36 s, DEF equal; sign-off ``routing`` found 4 M3 corner-spacing faults and
       ``drc`` 3 of ``M3.S.6``
   * - 3
     - the router's 46,885 patches held too (the path iterator had left them out)
     - 2 new corner faults
   * - 4
     - two neighbours added by hand
     - 1 new corner fault, at another neighbour
   * - 5, 6
     - rounds: a held net named in a fault is released without wiring and routed again;
       ``pin_access`` in every round
     - 17 nets, clean in round 2, sign-off ``routing`` and ``drc`` pass
   * - 7
     - the final stage from the 14-net list
     - see below

The router does not apply the corner-spacing rules against special wiring (a probe showed
the same faults where the neighbour was an ordinary net or an obstruction, and none where it
was special). The stage therefore reads the result back with the router's own check over
the new wiring's area and 2 um around it, before and after the splice, and a held net in a
new fault is routed again in the next round, for at most four rounds.

Result
------

::

    eco_route: round 1, 14 nets routed, 1 violations (231.2 s)
    eco_route: fault: Short on M2 at (34.3570, 113.8500) - (34.4030, 113.8680) (net:u_depth_filter/stage_reference\[19\] net:u_depth_filter/stage_texel\[29\])
    eco_route: released for the next round: u_depth_filter/stage_reference\[19\]
    eco_route: round 2, 15 nets routed, 0 violations (248.6 s)
    eco_route: round 2, the router's check finds 9 faults in the area before and 9 after, 0 of them new
    eco_route: 15 nets routed (14 listed), 31705 other nets equal in the DEF byte for byte, 265.3 s, peak memory of the session 4.8 GB

The new wiring is 122 um with 262 vias, and a second run gave the same DEF. With a GDS
streamed from the trial's DEF, sign-off's ``routing`` passes (0 of 31,720 nets open, no
violation, no short) and ``drc`` passes (36 of 162 windows, the ECO's area among them in the
first run). ``antenna`` does not apply to the kit. No other check was run, since the edit
changes the function.

The stage was seen to fail on a net left out of the list, on an unknown net, on an open pin,
on a moved coordinate of a held net, on a routed net that lost its wiring, on an unreadable
check report and on a router violation (attempt 1).

What it gives the ECO
---------------------

The trial routed one net more than it listed (15 for 14), and 17 in the order of attempts 5
and 6, so a held neighbour can be released and routed again. The ECO's bounds on nets
rerouted are the nets of each level's netlist patch (5 in the partition, 4 at the top) and
were set before the ECO ran. A released neighbour would exceed them and show in sign-off's
goals. Not checked: the corner rules on held clock nets, which lose their non-default
spacing in the scratch session and are held to the LEF's spacing, as sign-off holds them;
the clock arrival check of the ECO covers their effect.
