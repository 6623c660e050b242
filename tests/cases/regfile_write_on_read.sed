# Write enable pin of the flow-bank register file driven by the read enable
s/^\(\s*\.wen_in\s*\)(wen)/\1(ren)/
