r005 Top core clock: trunk, balanced columns and lane trunks
============================================================

Trial clock trees of the top, built on its placement of commit ``88e7cad`` with the lane views of the placed
lane (trial tree), then with those of the routed lane (run r004). These runs decided the top's clock
structure. The top was not taken further than the tree in this run.

First tree: the stock builder over the whole top
------------------------------------------------

The stock tree put an H-tree over the die with its branch points on the lanes, and legalization moved its
buffers up to 130 um into the channels. Its mean arrival at the top's 5,168 core registers was 1,181 ps,
with 432 ps of skew::

    1000.32         network latency u_h2c_pipe.out_data[94]_reg/CLK
            1432.76 network latency gen_lane[3].u_correct.read_index[0]_reg/CLK

The path report showed three causes. The core clock multiplexer (an ``AO21x1``) drove 51.6 fF of wire to a
root buffer in the middle of the die, with a 656 ps slew and 503 ps of delay in those two stages. The port
sat low on the west edge while the multiplexer was placed 125 um higher, behind three repeaters. Tree
buffers pushed out of the fenced west strip drove their sinks over 54 um of wire.

Fix: a trunk along the south channel
------------------------------------

- The ``core_clk`` port moved below the correction channel of lane 1, near the middle of the south edge,
  as the specification's floorplan has it. The multiplexer is no longer fenced and is put beside the port
  before the tree is built.
- A trunk of ``BUFx24`` buffers every 100 um runs east and west along the south channel. Each of the nine
  fenced columns (west strip, and a correction and an h2c column for each lane) gets a foot buffer on the
  trunk, and the tree builder makes a tree inside each column from its foot (``-clk_nets``).
- After the tree and the repair of its long nets, each column's foot is padded until the column's mean
  reaches the latest column's. A padding buffer there gives 12 to 24 ps, so the passes use what each
  column's own buffers gave and round down. A first version that assumed 12 ps overshot and chased the
  latest column up to 852 ps.
- The root is then padded to 595 ps for all columns together.
- Each lane's ``core_clk`` pin gets its own trunk from the port, padded at the pin to 595 ps less the lane's
  own mean arrival from its clock report.
- The delay-line macros' clock pins are taken off before the tree and joined to the leaf net of the nearest
  register of the same clock afterwards.

Results
-------

.. list-table::
   :header-rows: 1

   * - Tree
     - Column means before padding (ps)
     - Mean at top registers (ps)
     - Lane pin arrivals (ps), target
   * - Stock builder
     - (one tree)
     - 1,181
     - (not built)
   * - Trunk, columns balanced
     - 429.1 to 451.3
     - 624.6 (8 root padding buffers)
     - 217.3 to 231.2, target 217.8 (595 less the lane's 377.2)

The root padding overshoots by 30 ps, because its first batch is sized for 20 ps a buffer and one gave 23.

Open after this run
-------------------

Repair after the tree stopped at its buffer limit (``RSZ-0060``) after 6,263 hold buffers. Before repair,
hold at FF missed on 4,400 endpoints:

- Delay-line write data, up to -129 ps. The macro needs about 50 ps of hold at every corner, and its clock
  pin hangs on a leaf that is later at FF than the launching registers.
- Receive data into the lanes. The top has no register on the lane clocks, so its port budget counts from
  the port clock while the lane's view adds the lane's 350 ps of insertion to the hold arc. Repair padded
  every receive bit by about 300 ps. The flow now leaves these paths out of repair (flat timing judges them),
  and sign-off at the top will report them until the budgets are read through the lanes.
- h2c pipe paths between columns (-128 ps) and the ring node's outputs (-12 ps).

Next: macro input hold buffers placed at the macro pins, a larger buffer limit for hold repair, and hold
skew between columns at FF read before the root is padded.
