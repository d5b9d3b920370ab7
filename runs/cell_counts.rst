Cell counts and LANES
=====================

First synthesis of both levels at full size, to set ``LANES``. The runs were
made from a clean export of commit 84767e1, with the design descriptions as
committed in b22f449, by ``make tile-synth top-synth``. The counts are
synthesis cells at SS, LVT, before the scan swap and layout. The top's own
count leaves out its 8 tiles and 5 SRAMs. For ``LANES`` of 6 and 7 the same
script was run with the parameter overridden, and the top took the tile as a
black box without a view; at 8 the top was also run that way, to compare
like with like.

=========  ==========  ================  ==================  ==================
``LANES``  Tile cells  Tile registers    Top's own cells     8 tiles plus top
=========  ==========  ================  ==================  ==================
6          14,469      1,513             28,131              143,883
7          16,481      1,707             28,423              160,271
8          18,020      1,901             28,252              172,412
=========  ==========  ================  ==================  ==================

Every setting stays below the planned 227,000 cells, and ``LANES = 8`` comes
nearest, so it stays 8. The tile is 31% below its planned 26,000 cells and
the top 49% above its planned 19,000. With the tile's own view in the top's
synthesis (the flow's run) the top has 28,215 own cells and 5,773 registers.

After placement (``make tile-place top-place``, same export) the tile has
18,367 cells and 966 taps, and the top 38,486 cells of its own and 9,900
taps, so the macro holds 185,422 placed cells, taps left out.
