Setup of the 1 GHz level of release 1.8
=======================================

The first sign-off run of ``lerici_sch_1ghz_eco5`` missed setup at SS by
32.9 ps on 27 accept registers (``eco5.rst``). This record follows the path to
its cause and the clock change that closed it, on the 1.8 RTL of that run.

Cause
-----

In the flow's view of the routed level the worst path ran from
``g_output[15].u_arbiter.grant_onehot[3]`` at (124.7, 167.4) um to
``g_input[3].u_picker.accept_q[8]`` at (14.5, 3.2) um, 274 um apart, and
missed by 28.8 ps::

    300.1   g_output[15].u_arbiter.grant_onehot[3]$_SDFFE_PP0P_/CLK
    371.8   .../QN
    608.5   load_slew16053/Y           six buffers and inverters across the die
    1232.0  g_input[3].u_picker.accept_q[8]$_SDFFE_PP0P_/D
    1249.4  capture clock, less 35.0 uncertainty, 16.9 back from the common path,
            28.2 setup: 1203.1 required, -28.8 slack

The tree was balanced, with the arbiters' grant registers at 286.1 to 303.0 ps
and the pickers' registers at 287.4 to 301.5 ps at SS. The two clock paths part
just below the trunk, so under the late and early derates the launch clock
arrived at 300.1 ps and the capture clock at 249.4 ps, of which 16.9 ps came
back for the common path. The paths leaving the
pickers for other registers kept 73.0 ps at worst (``accept_q`` to an
arbiter's ``head``), and the paths into the arbiters' grant registers, which
load at the end of p0, kept 157.5 ps.

Fix
---

The grant registers and both loss counts of every arbiter, which hold the
grant and its flags for p1, are clocked 50 ps early in this level alone
(``CLOCK_EARLY_REGISTERS`` and ``CLOCK_EARLY_PS`` in ``flow/grade_1ghz.mk``).
``flow/cts.tcl`` gives their 752 clock pins a latency of -50 ps before the tree
is built, and the tree builder builds it as skew and removes the setting. The
tree builder's own search for skew on data paths was tried first and made no
change, since it refuses to skew a design in which hold at some port is not
checked (the reset ports here).

.. image:: eco5_grade_early.png
   :alt: the routed 1 GHz level of 1.8 with the early-clocked registers in yellow and the pickers' accept registers in green

The picture shows the final routed level: the 752 early registers (yellow) lie
in the register strips beside the SRAMs, and the pickers' accept registers
(green) mostly in the west band, a few in the middle channel and by the east
band.

The first run with the early registers met setup at SS but failed one slew.
The scan enable tree is kept from repair in this level, and the net from its
root buffer to the second level reached 320.1 ps at
``scan_enable_1_0_buffer/A`` against 320 ps. The level's scan enable buffers
are BUFx6f since then (``SCAN_ENABLE_BUFFER``).

=======================================  ==============  ==============  ==============
``signoff run --only slack,electrical``  balanced tree   early, BUFx4    early, BUFx6f
=======================================  ==============  ==============  ==============
setup slack, func, SS                    -32.9 ps        +13.8 ps        +52.7 ps
hold slack, FF                           +10.3 ps        +14.7 ps        +14.7 ps
slew                                     pass            320.1 ps, fail  pass
=======================================  ==============  ==============  ==============

The first column is the whole run of ``eco5.rst``. In the two runs with early
registers the only other failure was the pending row of the setup miss, which
sign-off asks to remove once nothing fails under it::

    FAIL  slack        48 of 49 items passed, 690 s
            fail pending/setup/func/SS: nothing fails under the pending row
            lerici_sch_1ghz_eco5:slack:setup/func/SS: remove the row
    figures: period_ns=1 setup_slack_ns=0.052663 hold_slack_ns=0.014712

The takeover rule of the final 1.8 RTL (``picker_lag.rst``) then changed the
pickers, and both levels were built anew from synthesis with these settings.
In the whole run of that level setup is met by 53.3 ps at SS, hold by 14.5 ps
at FF, and the project's clock script measures 265.5 to 323.3 ps of insertion
at SS with 57.8 ps of skew (44.4 ps at TT, 47.6 ps at FF) against 350 ps and
80 ps (``eco5.rst``).
