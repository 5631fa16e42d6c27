RTL freeze
==========

The RTL is frozen as of commit ``b10c23a``. From here an RTL change needs a
reason from a report, a review or a failing test, and its record in
``runs/``. The last changes before the freeze came from the first runs to
GDS:

* the response spare register (``response_spare_register.rst``), from the
  top's trial clock tree, where ``rsp_ready`` drove the merge's pops and
  clock gates;
* the top's immediate assertions removed (``assertions_before_reset.rst``),
  from the first whole sign-off run of the slice, whose gate-level runs
  judged them before reset.

Outlines
--------

Both outlines follow from 56% starting utilisation of the synthesised
standard cells and SRAMs (``make slice-floorplan``, ``make
top-floorplan``):

``mtt_slice``
    The core is 440 rows high (118.8 um): the 84 um SRAM row along the
    north edge, its halo and a 34 um logic band. Its width is
    (2,482.9 um2 of cells + 6,320.2 um2 of SRAMs) / 0.56 / 118.8 um =
    132.33 um, 132.354 um on the site grid. The die adds 1.08 um all round
    and rounds the height to 120.984 um, so that the M4 tracks map onto
    themselves in the mirrored copies: die 134.514 x 120.984 um, core
    132.354 x 118.800 um.

``elbe_mtt``
    Two columns of two slices with an 8.616 um channel between the slices
    of a column, and the spine between the columns. The spine is
    (6,017.8 um2 of cells + 6,308.3 um2 of SRAMs) / 0.56 / 248.4 um =
    88.6 um wide, rounded up to the 2.16 um block grid: 90.720 x
    248.400 um, 54.7% at the start. Die 359.748 x 250.584 um.

Each level's sign-off configuration holds its die width and height as
goals, so a run on a changed outline fails.
