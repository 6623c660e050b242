# Lane 0 ready one edge after the others when it is offered a descriptor as initialization ends
s/^\(\s*\)\.enable(init_done_all),$/\1.enable(init_done_all \& (i != 0 || init_settled[0] || !desc_valid[0])),/
