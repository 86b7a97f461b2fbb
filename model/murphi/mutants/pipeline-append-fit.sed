# expect: window data does not match its sequence number
# A delivery joins the walk whether or not its run fits a window from the
# walk's base.
s/fits := offset < WINDOW & offset + run <= WINDOW;/fits := true;/
