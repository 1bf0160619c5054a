Partition drop fed at the top's M7 crossings (grid study)
=========================================================

Until this session the partition's sign-off fed its grid over its block
pins, the whole M6 straps, because ``signoff/tcc_port.common.toml`` had no
``power.sources``. In the chip the top reaches those straps only where its
M7 straps cross them, one VDD and one VSS pair every 10.24 um. Both
partition configurations now take feed points at those crossings, written
by ``scripts/flow/crossing_sources.py`` (``make crossing_sources``) from the
partition's DEF, which gives the same 285 VDD and 304 VSS boxes as the
abstract's supply pins and the flow's estimate.

Release 1.0's grid, fed at the crossings
----------------------------------------

Run B is a scratch rebuild of release 1.0's RTL and flow (clean clone of
``019a27c``, which differs from release 1.0 only in the partition's ECO
stage) through ``make build/tcc_port/7_final.odb``, and is not part of any
release. ``signoff run ... --only power,ir`` on it, with the crossing
feed:

.. list-table::
   :header-rows: 1

   * - configuration
     - power
     - VDD
     - VSS
     - limit
   * - traffic (``signoff/tcc_port.toml``)
     - 65.57 mW
     - 0.402%
     - 0.341%
     - 0.5%
   * - parallel MBIST (``signoff/tcc_port_mbist.toml``)
     - 73.65 mW
     - **0.502%**
     - 0.434%
     - 0.5%

Both worst nodes are register files
(``u_state_mem.g_bank[1].g_slice[0].u_ram.u_macro`` for VDD), which draw
four fifths of the partition's power through the M5 straps above them. Fed
along the whole straps, run E had read 0.29% and 0.32%.

Grids tried
-----------

Each grid was first judged by the flow's estimate (``flow/tcc_port/ir.tcl``,
fed at the crossings) on run B's placement with the grid rebuilt, then by
the first global route of the mended RTL:

.. list-table::
   :header-rows: 1

   * - grid
     - estimate VDD / VSS
     - first global route
   * - release 1.0: M5 0.12 um every 2.16 um, M6 pair of 0.288 um every 4.32 um
     - 0.39% / 0.34%
     - converged after 6 extra iterations, no overflow (with M4 to M6 held
       back 15%)
   * - M6 straps 0.576 um
     - 0.27% / 0.25%
     - not routed
   * - M6 pair every 2.16 um
     - 0.23% / 0.22%
     - not routed
   * - M6 pair every 2.16 um, M5 0.216 um
     - 0.17% / 0.18%
     - 50 extra iterations, 24 gcells over (stopped by the router). The M5
       via stacks took 10.5% of M3.
   * - M6 pair of 0.416 um every 2.16 um
     - 0.19% / 0.19%
     - 50 extra iterations and 42 more with an NDR dropped (stopped); again
       38 with M4 to M6 held back 15% (stopped)
   * - top M7 pair every 5.12 um, release grid
     - 0.21% / 0.21%
     - not built (changes the top's bus slots and the partition's pins)
   * - fed along the whole M6 straps, release grid
     - 0.16% / 0.16%
     -

M6 is the partition's only horizontal layer over the register-file array,
and the denser grids took 31% of its resources there. The congestion sat in
the channel between the array and the update loop and at the array's ends.
The mended observer's logic also raised the wire length by 18% for 7% more
cells (250,462 to 295,755 um at the first global route). So the layout of
this session keeps release 1.0's grid.

Not done
--------

- M5 straps added over the register files alone (a grid of the macros),
  where no M2 rails need via stacks, was not estimated or routed. It would
  cost vertical M5 over the array and a new partition layout.
- The top's denser M7 was estimated only.
