Leaf clusters of the slice's tree from r18 to r21
-------------------------------------------------

The slice's clock tree is built with the buffer list, root buffer and 40 ps
skew limit of the slice settings. No limit on the size of a leaf cluster is
given: the tree stage sets neither a sink clustering size, nor a maximum
slew, nor a maximum fanout. The tree builder then aims at a register clock
slew of 37.5 ps, which it derives from the libraries, and lets a leaf drive
up to 64 sinks. In its timing-driven mode it may give up that slew aim.

The tree stage's commands and settings are the same in r18 (commit e922d69)
and r21 (commit 26b288d). The placements differ from the placement repair
onward, because r21 places the spare cell groups after global placement.
Synthesis and global placement are equal in both, but after repair and
legalization 13,234 cells stand elsewhere or have another size, among them
1,277 of the 3,348 clock sinks, most by less than 1 um. On r18's placement the
slew aim was kept: 149 leaf buffers of mostly 22 to 30 sinks, latency 180.7 to
202.2 ps, skew 21.5 ps and a largest register slew of 37.6 ps (the tree
builder's summary, CTS-0901). On r21's placement it was given up: 77 leaf
buffers, 38 of them driving 64 sinks, latency 174.6 to 194.5 ps, skew 19.8 ps
and a largest slew of 48.1 ps. r18's figures come from its tree stage built
again at e922d69, whose summary line equals the one in r18's own log.

The larger leaves shortened the slice's tree by 4 to 8 ps, left its skew
within 2 ps and raised the register clock slew by about 10 ps. They put the
leaf power into fewer and larger buffers, as the IR record describes in "Fall
of the slice's drop from r18 to r21". Both ends of r21's flat skew at SS
(449.6 ps insertion, 71.6 ps skew) are spine registers, so the change of leaf
clusters does not account for the rise from r18's 58.6 ps. On r21's placement
the tree stage alone with the tree builder's timing mode turned off, or with a
maximum slew of 37.5 ps, returns to about 25 sinks a leaf (the second gives
latency 193.5 to 208.4 ps and skew 14.9 ps). The released trees are kept as
built. Which difference of the placement turns the builder from its slew aim
was not found, and r18's routed slice was not built again.
