Layout pictures
===============

``placed.png`` shows the block after detailed placement and ``routed.png``
after detailed routing, each 800 pixels wide. Both are generated files. They
are written by ``make pictures`` from the layout in the build folder and are
replaced whenever that layout changes, so they are not edited by hand. The
SRAMs are highlighted and the power grid is left out, so that the placement
reads. Pictures 2,400 pixels wide are written to ``pictures/`` in the build
folder.
