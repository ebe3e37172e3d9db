# hrb_bank ECO
