First global route
==================

Run ``route-1`` started from the database of ``cts-3``. Global routing with
the adjustments of ``flow/settings.tcl`` (0.5 on Metal2, 0.4 on Metal3, 0.15
above) ended with no overflow on any layer, so none over the register file::

  Metal2          175226         81014           46.23%             0 /  0 /  0
  Metal3          262179        133680           50.99%             0 /  0 /  0
  Metal4          301834         85998           28.49%             0 /  0 /  0
  Metal5          365508         94848           25.95%             0 /  0 /  0
  Total          1104747        395540           35.80%             0 /  0 /  0

The router writes its congestion report only where gcells overflow, so no
map file came out. Antenna repair found 188, 18 and 6 violations in its
three rounds before the router's own check showed 5.

Detailed routing then stopped at once::

  [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The layers now come only from ``set_routing_layers`` in
``flow/scripts/route_layers.tcl``.

The same run showed one ``sg13g2_tiehi`` driving 1,264 ``RESET_B`` pins of
flops without reset, far over the fanout limit of 8. The floorplan stage now
gives every constant pin its own tie cell (598 ``sg13g2_tielo`` and 1,263
``sg13g2_tiehi`` on the synthesis of ``place-3``), so the database of this
run does not count for sign-off.
