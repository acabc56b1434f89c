# every register keeps its written encoding, because the rtl check could not pair the packers'
# state once fsm had recoded it to one-hot, nor any register that reads it
setattr -set fsm_encoding {"none"} {t:$*dff*} {%co:+[Q]} {w:*} {%i}
