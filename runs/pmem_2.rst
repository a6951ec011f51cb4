Top run 2: strip regions
========================

This run put the registers of every ``bf_*`` and ``fd_*`` port, with one gate
between register and pin, into a region covering the whole strip. The
failing ends grew from 17 to 168, almost all on the same ports:

.. code-block:: text

   writeback_data[434]$_SDFF_PP0_/D      934.56 1059.58 -125.02 (VIOLATED)
   bf_rd_valid (output)                  320.00  404.61  -84.61 (VIOLATED)
   bf_rd_data[166] (output)              320.00  400.24  -80.24 (VIOLATED)

The registers were in the strip now, but the port buffers were not. The
placer treats a region as a fence, so cells outside the group are kept out
of it, and the port buffers, which the flow adds just before global
placement, ended on the first row of the band above each bank:

.. code-block:: text

   output958       (202.986, 123.93)    pin bf_rd_data[166] at (207.936, 0)
   input418        (306.882, 142.02)    pin bf_wb_data[434] at (419.904, 0)

Within the strip the registers also drifted towards the crossbar: the
register of ``bf_wb_data[434]`` lay 113 um west of its pin. And the repair
hook ran without the cell bars of the flow, so it used ``HB1xp67`` and
``INVxp33``.

``bf_rd_valid`` failed for another reason. Its reset gate takes the output
of the core reset synchronizer, which sat at the west end, 300 um away.

Fixes in run 3: the port buffers are made at the floorplan and join the
regions (held as dont_touch until the placement stage, since global
placement removes all other buffers); one region per lane of 64 bits,
spanning only that lane's pins; the core reset synchronizer in a small
region in the middle of the band; and the cell bars set again in the repair
hook.
