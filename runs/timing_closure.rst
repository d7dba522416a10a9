Timing closure after route
==========================

The routed block was judged with ``signoff run --only slack, electrical,
clocks, sdc, constrained, exceptions, parasitics, corners`` in both modes at
SS, TT and FF. The flow's own post-route report had shown a hold TNS of
-410 ps at FF. Sign-off did not see it: hold passed by 8.4 ps. The flow's
figure came from timing without wire parasitics (STA-9772), since the ECO and
finish stages ran ``extract_parasitics`` and never read the SPEF back, and the
ECO's 89 hold buffers were placed on estimates for the same reason.

What sign-off did fail was this:

- electrical, port buffers: 125 ports met logic with no buffer. Some never got
  one from synthesis and placement repair removed others.
- parasitics: 369 scan-enable nets had no or partial parasitics. Each
  scan-enable buffer had the name of its output net, so the timer took the
  net's nodes for pins of the instance.

The clock stage now runs ``buffer_ports`` before the tree (180 input and 378
output buffers, which later repairs keep), the scan-enable buffers carry a
``_buffer`` suffix, and the ECO and finish stages write and read the SPEF
before they judge or repair.

==================================  ==================  ==================
Figure (sign-off)                   Before              After
==================================  ==================  ==================
setup WNS func SS / TT / FF         73.3 / 276.8 /      64.0 / 235.8 /
                                    343.8 ps            311.3 ps
hold WNS SS / TT / FF               28.1 / 16.6 /       25.8 / 15.6 /
                                    8.4 ps              6.3 ps
setup and hold TNS                  0                   0
register clock-pin slew at TT       28.1 ps             27.6 ps
clk insertion at SS, skew           258.7 ps, 10.7 ps   260.8 ps, 17.9 ps
port register skew                  not measured        7.7 ps
electrical                          FAIL                PASS
parasitics                          FAIL                PASS
==================================  ==================  ==================

The 158 ps slew that the tree builder had reported is on the SRAM ``rclk``
pins behind their read gates: 118 ps at SS and 78 ps at TT on the routed
layout, under the macro's own 227 ps limit. Sign-off's 60 ps bound applies to
register clock pins, which peak at 27.6 ps at TT.

Hold at FF is thin. The worst paths run from ``reg_addr[0]`` and
``reg_addr[1]`` into ``u_register_port.host_address_q``, whose input delay is
0 at the mean clock arrival, and from scan inputs (about 9 ps). The ECO starts
only on a real miss. Equivalence, routing and DRC of this layout were not run
in this round.
