# Three bearers at window 2, set up at the start, with the order check and
# without deadlines
s/^  START_SET_UP : false;/  START_SET_UP : true;/
s/^  DEADLINES : true;/  DEADLINES : false;/
s/^  ORDER_CHECK : false;/  ORDER_CHECK : true;/
