85337212ae9ccd62a0e99735d324f575
