# expect: state in S3 differs from the last written
# S2 without the release register forward.
/released.bearer = b then/,+1d
