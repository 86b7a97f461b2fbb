# expect: state in S3 differs from the last written
# An item held in S3 keeps its own state when its bearer's release ends.
/^    if isundefined(release.bearer) & !isundefined(released.bearer) then/,/^    endif;/d
