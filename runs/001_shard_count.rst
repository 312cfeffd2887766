Run 001: trial synthesis at eight and four shards
=================================================

The whole RTL of commit ea219d0 was synthesized at the slow corner twice, once for each accepted value of
``SHARDS``, with the project's synthesis script and the functional constraints.

.. list-table::
   :header-rows: 1

   * - ``SHARDS``
     - cells
     - registers
     - area (um^2, with macros)
     - macros
   * - 8
     - 110,740
     - 22,862
     - 26,450
     - 44
   * - 4
     - 80,768
     - 17,027
     - 22,837
     - 36

Four shards come nearest the planned 80,000 cells, and eight would leave no margin under the size that the
sign-off machine handles in one level (about 110,000 synthesized cells before scan, clock tree and hold
repair). The build therefore uses four shards of 256 VFs, with 64x64 heap-level macros and each 256-word
memory built from two 128x64 macros. A shard at 256 VFs came to about 17,600 cells against 12,300 at 128,
so four shards remove 27% of the cells, not the 40% that the specification estimated.

The slack that synthesis printed (-1,477 ps and -1,579 ps) is by ideal wires and before any repair, with
unbuffered nets of fan-out 26 and more, so it was not used to judge the design.
