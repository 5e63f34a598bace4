Top global route of release 2.0: edges short of tracks
======================================================

The top of release 2.0 routes clean, and sign-off passes its routing and
DRC checks, but its global route needed two passes. The first pass ended
with 220 gcell edges short of real tracks, not only over the adjusted
capacity, so the router let the upper layers leave their tracks and routed
again. The second pass ended its rounds at 221 edges short and closed with
466 edges over the adjusted capacity, none of them short of tracks. Release
1.5's top reached no edge short of tracks in one pass. The router's lines
are in ``tools/logs/top-global-route-2.0.txt``. Run ``cta_top-20``, whose
row in runs/README.rst had taken 635 (221) from the last round's line and
now gives the final 466 (0).

=================================  ===========  ===========
global route of the top            release 1.5  release 2.0
=================================  ===========  ===========
passes                             1            2
edges short of tracks, first       44           255
  maze round
edges short of tracks, last round  0            221
edges over the adjusted capacity,  478          466
  final
edges short of tracks, final       0            0
=================================  ===========  ===========

Cause
-----

The congestion snapshot at round 5 lists 226 edges of zero capacity that
carry a wire. 218 of them form one vertical line at x = 1317.6 um from
y = 208.8 to 1764.0 um, straight across the partition, whose abstract
blocks every routing layer, and all of them carry one net,
``scan_chain17_gated``. It joins the scan output clamp ``scan_out_and_17``,
placed in the strip under the partition at (1289.8, 192.8) um, to the port
buffer ``scan_out_buffer_17``, placed beside the north port ``scan_out[17]``
at (2183.0, 1780.4) um. Both ends are placed where their other pins pull
them, and placement weighs the wire by its bounding box, which does not
see that the partition lies between them. Every pattern route of the net
therefore crosses the partition, and the rounds that should move it round
the partition's east side, about 1,300 um further, traded it against the
over-full strip under the partition, where the remaining short edges lay.
In release 1.5 the placer had put the port buffer in the east channel at
(2683.7, 801.4) um, so each half of the net had a short way round. The
other eight zero-capacity edges are single crossings over the results
SRAMs, and the snapshot at round 15 holds two of them.

The routed repair later put a slew buffer (``load_slew2408``) in the east
channel at (2699.5, 722.0) um, and the final net runs along the die's south
edge on Metal5 and up the east channel.

Two probes on the same databases confirm the cause. The router's routability
check on the tree's database and a route kept to the tracks on the routed
database, where the slew buffer splits the net, both end with no edge short
of tracks, with timing weights and without them.

Removal in a later layout
-------------------------

Place a repeater for each north or east port whose driver stands in the
strip under the partition in the channel on the partition's east side,
before global placement, as the flow already seeds the partition's pin
registers. In this layout the tck root and the nets of ``scan_in[17]`` and
``scan_in[19]`` already have a buffer there from the tree and the repair,
and ``scan_chain17_gated`` is the only net that the snapshot shows across
the partition. The global route then starts from two nets that each have a
short way round, as in release 1.5. This release keeps the layout of release 2.0, so the change
is not made here.
