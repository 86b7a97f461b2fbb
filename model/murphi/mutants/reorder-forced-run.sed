# expect: no stored packet at next-to-deliver
# A forced advance that stores the packet but releases no run after it.
/release_below((sn + SN_SPACE - (WINDOW - 1)) % SN_SPACE, true);/{
n
n
d
}
