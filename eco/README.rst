.. ==========================================================================
.. README.rst : patches of metal-only fixes
.. ==========================================================================

===========================
Patches of metal-only fixes
===========================

A patch in this folder describes a fix that changes only the metal and via
layers of a routed level. ``make tile-fix PATCH=eco/NAME.patch`` (or
``top-fix``) applies it to the level's routed base in ``build/tlr_tile`` or
``build/tlr`` and writes the fix to ``build/fix_tlr_tile`` or
``build/fix_tlr``.

1. Format
=========

A patch is plain text with one command a line. A ``#`` starts a comment.
Instances, pins and nets are named as in the routed netlist, with or
without the escapes of the DEF. A pin is written ``INSTANCE/PIN``, or
``ALIAS/PIN`` for a spare taken by the patch.

The commands are these.

========================== ================================================
Command                    Effect
========================== ================================================
``spare ALIAS FUNCTION``   Takes a free spare of FUNCTION and names it ALIAS
``net NET``                Makes a new net
``connect PIN NET``        Moves PIN from its net to NET
``break PIN``              Takes PIN off its net
``tie PIN lo|hi``          Ties PIN to the nearest cluster's tie net
``retire INSTANCE``        Ties the inputs low at the nearest cluster and
                           leaves the output open; the cell stays in place
========================== ================================================

The functions are those of a spare cluster: ``inv2``, ``inv4``, ``buf2``,
``buf4``, ``dly`` (HB1xp67), ``nand2``, ``nor2``, ``aoi22``, ``oai22``, ``xor2``, ``maj``,
``dff_CLOCK`` and ``icg_CLOCK`` (CLOCK is ``clk`` or ``aclk``), or
alternatives such as ``buf2|buf4``. A spare is
free while its outputs are open. Of the free spares of a function, the one
taken has the least sum of distances to the nearest cell on each net that
it joins. A spare on a new net between two spares follows the one taken
first. A spare flop's or clock gate's clock pin is joined to a leaf of its
clock by ``connect``, like any other pin.

Commands run in the order given. Every net whose pins change loses its
wiring and is routed again, so the patch's net count includes the tie nets
that a spare leaves or a retired gate joins.

2. Example
==========

A NOR2 of the record queue's count rebuilt from a spare::

    spare   n1 nor2
    connect n1/A net842
    connect n1/B _07755_
    retire  _21279_
    connect n1/Y _13436_

3. Repair
=========

The stage times the fix at SS, TT and FF. An endpoint that the patch
reaches and whose hold slack is under 2 ps at any corner, or any endpoint
that misses hold, gets a spare ``dly``, ``buf2`` or ``buf4`` (the nearest
free) ahead of it, written as
further commands to ``repair.patch`` in the fix's folder, and the fix is
made again from the base with both patches. Setup is not repaired: an
endpoint that the patch reaches and that misses setup at any corner fails
the stage, and the patch must be changed.
