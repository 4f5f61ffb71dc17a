# 900 MHz base revision of the top: the locked limits alone
