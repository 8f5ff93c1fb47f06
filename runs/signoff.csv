name,figure,value
wisun_bb,hold_slack_ns,0.037996
wisun_bb,period_ns,8.333
wisun_bb,setup_slack_ns,0.875587
