# Two bearers at window 4, set up at the start, with the order check and
# without deadlines
s/^  WINDOW : 2;/  WINDOW : 4;/
s/^  SN_SPACE : 8;/  SN_SPACE : 16;/
s/^  HALF : 4;/  HALF : 8;/
s/^  ID_SPACE : 16;/  ID_SPACE : 32;/
s/^  BEARERS : 3;/  BEARERS : 2;/
s/^  START_SET_UP : false;/  START_SET_UP : true;/
s/^  DEADLINES : true;/  DEADLINES : false;/
s/^  ORDER_CHECK : false;/  ORDER_CHECK : true;/
