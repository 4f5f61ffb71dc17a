# 900 MHz base revision of the slice: the locked limits alone
