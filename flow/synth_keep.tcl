# Register copies made for fanout carry keep on their nets. Yosys keeps such a net but still merges the flip-flops
# that drive it, so the attribute is copied onto those flip-flops.
select -set copies a:keep {%ci1:+[Q]} {t:$*dff*} %i
setattr -set keep 1 @copies
