====================
Slice Static IR Drop
====================

1 Runs
======

The first whole sign-off run of the slice (``slice-route-8``) failed its
static IR-drop limit of 0.5%, the slice's share of the specification's drop.
Runs ``slice-route-9`` to ``slice-route-11`` changed the power grid and the
place of the register files' clock buffers, and were read by the sign-off
tool's ``ir``, ``slack`` and ``clocks`` checks. The power is that of the
engine testbench's sustained workload on the routed slice (32.2 mW), with
2.0 mW for each register file.

2 Failure
=========

The report of ``slice-route-8`` read::

    fail drop/VDD: 0.59129 % (at most 0.5), 4.14 mV at u_issued_ram.u_macro (93.836, 18.048)
    fail drop/VSS: 0.56443 % (at most 0.5), 3.95 mV at u_tag_ram1.u_macro (61.1, 17.664)

All four register files dropped about 4.1 mV, midway up their height, while
no standard cell dropped more than 1.85 mV. Each file's supply pins are M4
stripes across it, joined by the core's M5 straps, of which only two of each
net cross a file. A file's 2.9 mA then passes through few V4 cuts and the
thin straps between the M6 rails.

3 Fixes
=======

``slice-route-9`` gave the register files a grid of their own: M5 straps of
0.12 um at a pitch of 1.08 um, a quarter of the core's, seven of each net
over a file, joined to the files' M4 pins and the core's M6 straps, and kept
0.6 um clear of both edges, where the pins are entered. The files' drop fell
below that of the cells, but the clock buffer of ``u_tag_ram0`` then dropped
4.12 mV (0.59%). It stood 1.5 um beside the file, where the grid cuts the
M5 straps along the file's height, so its rails were fed from a strap 3.9 um
away, from one side only.

``slice-route-10`` placed each file's clock buffer under the nearest VDD
strap, but took a strap that the grid had cut beside the file. In
``slice-route-11`` the buffer stands under the nearest strap that passes
beside the file at the buffer's height.

4 Results
=========

The table gives the sign-off tool's figures.

==================  =============  =============  ==============
Figure              slice-route-8  slice-route-9  slice-route-11
==================  =============  =============  ==============
VDD drop            0.591%         0.588%         0.298%
VSS drop            0.564%         under 0.5%     0.252%
Worst VDD place     register file  clock buffer   leaf buffer
Setup WNS (ps)      +40.8          --             +51.5
Hold WNS (ps)       +9.4           --             +10.6
Routing violations  0              0              0
==================  =============  =============  ==============

The drop is static, with the supply ideal at the slice's M6 pins, and rests
on the register files' power from the specification, since their views are
typical only.
