07 The kit's extra DRC rules
============================

A ``signoff run --only drc`` with the kit's extra rules switched on, from a
scratch copy of the configuration, on the same GDS as run 06. It was still
running when this record was written, 51 minutes into extra decks 0 and 4.

==================== ========================================
deck                 markers
==================== ========================================
front-end, back-end  0
wells                0
extra 1, 2, 3, 5     0
extra 0 and 4        not finished after 51 minutes (and after
                     67 minutes in run 04, on the previous layout)
==================== ========================================

Extra decks 0 and 4 therefore stay unchecked on this layout.
