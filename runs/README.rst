Runs
====

Every run that decided something, with the stage it reached. Slack is at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV and 25 ps of setup uncertainty,
before the clock tree (ideal clocks). Hold is not judged before the clock
tree, and nothing has been routed yet, so overflow and DRC columns are empty
where no router ran. Area is the core area in um2.

==========================  ============  ========  ==========  ======  ========  =====  ========  ========
Run                         Stage         WNS (ps)  TNS (ps)    Hold    Overflow  DRC    Area      Commit
==========================  ============  ========  ==========  ======  ========  =====  ========  ========
Depth sizing (sizing.rst)   synthesis     n/a       n/a         n/a     n/a       n/a    n/a       1578932
noc_quad first placement    placement     -59.7     -22,656     n/a     n/a       n/a    15,365    ahead of b43e411
noc_quad placement          placement     -5.3      -64.0       n/a     n/a       n/a    15,365    ahead of 4638db3
noc_quad placement, CI      placement     -3.8      -8.9        n/a     n/a       n/a    15,365    4638db3
kenyaite_noc first place    placement     -288.4    -3,118,058  n/a     n/a       n/a    110,011   ahead of 4638db3
kenyaite_noc placement      placement     -65.9     -550.0      n/a     n/a       n/a    110,011   ahead of 4638db3
==========================  ============  ========  ==========  ======  ========  =====  ========  ========

"Ahead of" marks a run made with the flow files of the working tree before
that commit took them in; the CI row is the same flow rebuilt from a clean
clone of the commit.

Records
-------

* ``sizing.rst``: the flit buffer depth against cell count and throughput.
* ``placement.rst``: the first placements of both levels, what limited them
  and what changed.
* ``function.rst``: the bench, the mutation runs and the protocol models.

Pictures: ``noc_quad_place.png`` and ``kenyaite_noc_place.png`` (cells grey,
macros and partitions blue).
