.. ===========================================================================
.. c07_legalization.rst  Partition runs c7 to c9, legalization loss
.. ===========================================================================

=========================================
Runs c7 to c9: slack lost in legalization
=========================================

Run c7 placed a new engine RTL with a one-hot copy of the traceback state
and came out at -277.5 ps (TNS -11,457 ps), all of it on the traceback
loop from the survivor macro to ``u_smu.hot4``. The same run had added 70%
partial blockages in the macro pairs' channels, so c8 repeated it without
them. c8 was no better (-294.0 ps), so the blockages were not the cause.

The repair log of c8 showed the traceback loop at +40 ps at the end of
timing repair, and -294 ps after detailed placement. Legalization had moved
some of the loop's cells up to 50 um, out of the overfilled region next to
the survivor macro. The placement script now runs a second repair on the
legal placement, followed by another detailed placement. Run c9 ended at
+65.9 ps with the blockages back in. The root cause, a local overfill next
to the macros, is not yet removed.

=====  =========  ==========  ===========  ====================================
Run    WNS (ps)   TNS (ps)    Blockages    Note
=====  =========  ==========  ===========  ====================================
c7     -277.5     -11,457     70%          one-hot traceback state
c8     -294.0     -12,276     none         repair +40, legalization lost 330
c9     +65.9      0           70%          second repair after legalization
=====  =========  ==========  ===========  ====================================
