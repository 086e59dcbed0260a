place-02: chain table fenced at the east end
============================================

The plan puts the chain table at the east end of the band south of the
macros, next to the segment pins, so that the run broadcast spans the table
and nothing more. An exclusive region of that size was created for the chain
table's cells. Timing became worse (WNS -88 ps) and detailed placement could not legalize 92 cells of the
region.

Left unfenced, the placer puts the chain table in the middle and west of
the band with the merge stage and segment output to its east beside their
pins. No region is used. The cause of the slower loop inside the fence was
not analysed further.

Not checked: a larger fence, or a soft guide in place of the fence.
