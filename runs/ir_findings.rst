Fall of the slice's drop from r18 to r21
----------------------------------------

The worst static drop of ``vaslui_slice`` at peak fell from 0.296% of VDD
(1.86 mV) in run r18 to 0.204% (1.29 mV) in run r21, and on VSS from 0.238%
to 0.195%. The power grid, its vias and the macro places are the same in
both layouts, and the power nearly so (18.97 mW and 18.86 mW).

The worst point of r18 was a single clock leaf buffer on a rail end that is
fed from one side. ``clkbuf_leaf_15_clk``, a BUFx16f_ASAP7_75t_L of 16.0 uW
(25.3 uA) with 23 sinks, stood at (41.094, 6.75) um at the west end of the
channel between the line buffers ``u_lb2`` and ``u_lb3``. That channel's rails
run from x = 40.122 um to 49.032 um, while the M5 straps at x = 39.888 um
(VDD) and 39.696 um (VSS) pass just west of their ends, so the first via
stacks to M5 lie at x = 42.588 um and 42.396 um. The buffer's current ran
1.49 um (VDD) and 1.30 um (VSS) along a rail fed from one end. With that one
buffer's power set to zero, r18's analysis gives 0.31 mV at its pin and a
worst drop of 1.20 mV (0.190%) on VDD and 1.24 mV (0.197%) on VSS. The
buffer alone added 1.56 mV, about 62 ohms for its current, which agrees with
1.49 um of M1 and M2 rail in series with one via stack from M2 to M5.

From the spares on, which r21's flow places after global placement, the two
placements differ, and r21's tree has other leaf buffers: 63 named
``clkbuf_leaf``, 46 of them BUFx16f with about 64 sinks, where r18 had 135,
mostly BUFx8 and BUFx6f with about 26. A leaf buffer of r21 draws 22.3 uW at
the median against 9.5 uW in r18, and all leaf buffers together draw
1.24 mW against 1.29 mW. None of r21's large buffers stands far out on a rail
end. The one at the same channel end, ``clkbuf_leaf_9_clk`` (BUFx24,
22.3 uW), sits 0.36 um from its via stack and drops 1.17 mV. The worst point
of r21 is ``clkbuf_leaf_30_clk`` (BUFx24, 26.9 uW, 64 sinks) at
(95.256, 65.61) um, in open logic 14 um below the filter RAMs and midway
between two M5 straps that both feed its rail. It adds 1.02 mV at its pin,
and with its power set to zero the worst drop is 1.25 mV. On VSS the worst
is ``clkbuf_leaf_50_clk`` (BUFx16f, 22.7 uW) at (97.848, 26.46) um, also
between two fed straps.

The worst drop therefore fell because one buffer of r18 stood on a
one-sided rail end, not because of less power or a stronger grid. The rest
of the map is slightly hotter in r21, whose leaf buffers are larger. Over
the maps' bins of 1 um, the 99th percentile of the VDD drop is 0.70 mV in
r21 against 0.53 mV in r18, and 22 bins exceed 1.0 mV against 7.

The figures of r21 come from its sign-off folder. Those of r18 come from a
rebuild of the slice at commit e922d69 (``make slice-gds`` at 3 threads)
and a sign-off run of its power and ir checks alone. The rebuild gave r18's
24,219 cells and 3,420.7 um2, the netlist whose SHA-256 begins
815c6847e8cf8085 as in r18's BIST record, 18.97 mW and the worst drops and
instances that r18 recorded. The runs with one buffer's power set to zero
used each run's own IR script from sign-off, with that power changed. Why
the tree builder formed clusters of 64 sinks on r21's placement and of
about 26 on r18's, with the same settings, was not determined.
