# thresholds
# synthesis and repair pick among all three thresholds; RVT comes first, so
# the flops, the clock gates and the spares stay RVT
VT_LIST := RVT LVT SLVT
